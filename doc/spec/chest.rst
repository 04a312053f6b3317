Channel estimate and tone buffer
--------------------------------

The channel estimate unit (u_chest) takes the FFT's bins of each candidate,
forms a channel estimate from the PSS of symbol 0, equalizes the SSS tones and
all PBCH elements of symbols 1 to 3, and writes them into the tone buffer. The
combiner reads the tone buffer through a two-cycle read port.

Tones and FFT groups
~~~~~~~~~~~~~~~~~~~~

SSB subcarrier k (0 to 239) is FFT bin (k + 136) mod 256. The FFT delivers the
bins of a symbol in bit-reversed order, so output t of a block is bin
bitrev8(t). Four consecutive outputs form a group g (0 to 63) and hold the bins
b, b + 128, b + 64 and b + 192, in that order, where b = bitrev6(g). The four
bins of a group carry the subcarriers below, in order of k:

===== ========= ========== =====================================
Slot  Bin       k          Present
===== ========= ========== =====================================
0     b + 128   b - 8      b >= 8
1     b + 192   b + 56     always
2     b         b + 120    always
3     b + 64    b + 184    b <= 55
===== ========= ========== =====================================

A subcarrier k therefore lies in group word address b = (k + 8) mod 64 and in
slot s = (k + 8) / 64 (integer division). Every group carries exactly two SSS
tones in symbol 2, n = b and n = b + 64 (SSS index n = k - 56), except group
b = 63, whose second tone (k = 183) is not an SSS tone. Symbol 2 carries PBCH
in slots 0 and 3 of groups b = 8 to 55 only.

Tone-buffer map
~~~~~~~~~~~~~~~

Half h of the tone buffer uses two macros: bank A is tone_ram(2h) and bank B
is tone_ram(2h + 1), so tone_ram0 and tone_ram1 form half 0 and tone_ram2 and
tone_ram3 form half 1. A word holds one group. Every word is written once,
whole, in the cycle after its group's last bin leaves the equalizer.

===== ========= ========== ========================================= =======
Bank  Address   Symbol     Contents                                  Words
===== ========= ========== ========================================= =======
A     b         2          SSS tones n = b (low) and n = b + 64      64
                           (high), 16-bit I and Q
A     64 + b    1          PBCH slots 0 to 3, 8-bit I and Q          64
B     b         2          PBCH slots 0 and 3, 8-bit I and Q,        48
                           written for b = 8 to 55 only
B     64 + b    3          PBCH slots 0 to 3, 8-bit I and Q          64
===== ========= ========== ========================================= =======

Bank B addresses 0 to 7 and 56 to 63 are never written and hold stale data.
The SSS word of group b = 63 holds zero in its high tone.

Bit fields of an SSS word (bank A, address b):

========= ==============================================
Bits      Field
========= ==============================================
15:0      I of SSS tone n = b (k = b + 56)
31:16     Q of SSS tone n = b
47:32     I of SSS tone n = b + 64 (k = b + 120)
63:48     Q of SSS tone n = b + 64, zero for b = 63
========= ==============================================

Bit fields of a PBCH word (slot s holds k = 64 s + b - 8):

========= ==============================================
Bits      Field
========= ==============================================
16s+7:16s      I of slot s
16s+15:16s+8   Q of slot s
========= ==============================================

All fields are two's complement. A slot that carries no PBCH element (the
absent slots of the group table, and slots 1 and 2 of symbol 2) holds zero.

As an example, DMRS tone m of symbol 1 sits at k = 4m + v (v = N_ID mod 4), so
it is read from bank A address 64 + ((4m + v + 8) mod 64), slot
(4m + v + 8) / 64.

Read port
~~~~~~~~~

============ ===== ===== ===================================================
Signal       Dir   Width Function
============ ===== ===== ===================================================
tb_rd_en     in    1     read one word in this cycle
tb_rd_half   in    1     tone-buffer half
tb_rd_bank   in    1     0: bank A, 1: bank B
tb_rd_addr   in    7     word address in the bank
tb_rd_data   out   64    the word, valid in the second cycle after tb_rd_en
============ ===== ===== ===================================================

A read in cycle n reaches the macro at the edge that ends cycle n, the macro's
output is registered at the next edge, and tb_rd_data holds the word from
cycle n + 2 until the edge after the next read's data. A read may be issued in
every cycle.

The tone buffer has no arbitration. A read must never address a macro that is
written in the same cycle, and the schedule keeps them apart: the combiner
reads bank A of a half while bank B of that half may still take symbol-3
words, and the other half is written by the next candidate. An assertion
checks this. A read that collides with a write returns stale data.

Ready flags
~~~~~~~~~~~

============ ===== ===== ===================================================
Signal       Dir   Width Function
============ ===== ===== ===================================================
sss_ready    out   2     bit h: every SSS and symbol-1 word of half h written
pbch_ready   out   2     bit h: every word of half h written
half_release in    2     bit h, one-cycle pulse: the back end is done with
                         half h
============ ===== ===== ===================================================

sss_ready[h] rises in the cycle after the last SSS word of half h is written,
and pbch_ready[h] in the cycle after the last symbol-3 word. Both fall in the
cycle after half_release[h]. A candidate must not start on half h while
either flag of that half is set.
