source [file join [file dirname [info script]] load.tcl]

# SCAN SWAP
# Each DFFHQNx1-3 becomes the SDFH of the same drive and threshold, under
# the register's own name. The scan input stays open until the chains are
# stitched after global placement.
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
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan swap: $swapped flip-flops"
if {[llength $others]} {
  error "registers without a scan twin: [lrange $others 0 9]"
}

write_db $::env(STAGE_OUTPUT)
