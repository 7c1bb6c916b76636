# scan_en buffer tree
# The port would otherwise drive every scan flop and clock gate on one net of
# about 29,000 loads, on which timing-driven placement spent an hour reducing
# parasitics. Loads are grouped 32 to a buffer in name order, which keeps each
# group within one unit, and the placer puts the buffers beside their loads.
# The port net keeps the name scan_en. The buffers are dont_touch until the
# scan stitch, because timing-driven global placement starts by removing every
# buffer that it may.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set fanout 32

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list [[$iterm getInst] getName] $iterm]
  }
}
set loads [lmap pair [lsort -dictionary -index 0 $loads] {lindex $pair 1}]
set load_count [llength $loads]

set buffers {}
set level 0
while {[llength $loads] > $fanout} {
  set inputs {}
  set group_count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  for {set group 0} {$group < $group_count} {incr group} {
    set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_${level}_$group]
    set net [odb::dbNet_create $block scan_enable_${level}_$group]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    foreach iterm [lrange $loads [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers $buffer
    lappend inputs [$buffer findITerm A]
  }
  set loads $inputs
  incr level
}

foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
utl::info FLW 203 "scan_en reaches $load_count loads through $level levels of buffers, [llength $loads] at the port"
