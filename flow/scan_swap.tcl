source [file join [file dirname [info script]] load.tcl]

# SCAN SWAP
# Each DFFHQNx1-3 becomes the SDFH of the same drive and threshold, under
# the register's own name. Until the chains are stitched after global
# placement, each scan input loops back from its own output, so that no
# input floats and every endpoint stays timed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set others {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan swap: $swapped flip-flops"

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of each gate it infers low, so in shift
# the registers behind it would get no clock. Every ICG takes scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan swap: $gates clock gate test enables on scan_en"
global_connect
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9]"
}

write_db $::env(STAGE_OUTPUT)
