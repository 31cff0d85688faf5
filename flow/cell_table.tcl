# every standard cell of a routed database with its master and place, the table that a timing
# round counts its changes against
read_db $::env(TABLE_DB)
set block [ord::get_db_block]
set file [open $::env(TABLE_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
      [regexp {^(DECAP|FILLER)} [$master getName]]} continue
  puts $file [join [list [$inst getName] [$master getName] {*}[$inst getLocation]] \t]
}
close $file
