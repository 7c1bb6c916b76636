# Scan flop swap
# scan_replace crashes on this kit, so each DFFHQN becomes the SDFH of the same
# drive and threshold by hand. The instance keeps its name, and SE joins scan_en.
# SI stays open until the stitch after global placement. The reset synchronizers'
# DFFASRHQN flops have no scan twin and stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match DFFASRHQN* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 201 "swapped $swapped flops for scan flops"
if {[llength $kept]} {
  utl::error FLW 202 "[llength $kept] flops or latches have no scan twin, first [lindex $kept 0]"
}

source [file join [file dirname [info script]] scan_enable_tree.tcl]
