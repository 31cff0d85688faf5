# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites, from the die's lower-left corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set vdd_bump_x [expr {[$die xMin] / double($dbu) + 25.0}]
set vdd_bump_y [expr {[$die yMin] / double($dbu) + 25.0}]

# Each layer of the mesh repeats an odd number of times in a bump pitch, so the VSS straps fall
# half a strap pitch after the VDD straps and both rails' bumps (25 um apart) sit on straps of
# their own net. M8 is 2.0 um wide, the deck's widest, and M9 1.7 um, which leaves the 1.0 um
# that wide M9 needs between straps. At 0.4 ohm/sq, M9 every 5.6 um and M8 every 10 um make
# sheets of about 1.3 and 2 ohm/sq. A rail draws about 260 mA, two thirds of it in the macros,
# and a VSS bump below the key queues feeds some 30 mA, which these sheets spread with about
# 10 mV of drop.
set m9_pitch [expr {$bump_pitch / 9}]
set m9_width 1.7
set m9_offset [expr {fmod($vdd_bump_x - [$core xMin] / double($dbu), $m9_pitch)}]
set m8_pitch [expr {$bump_pitch / 5}]
set m8_width 2.0
set m8_offset [expr {fmod($vdd_bump_y - [$core yMin] / double($dbu), $m8_pitch)}]

# M6 runs parallel to M8, and any M6 strap under an M8 strap blocks the M5 to M8 stacks
# along it. So the M6 pairs repeat with the M8 straps and sit midway between them.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {$m8_pitch / 2}]
set m6_offset [expr {fmod($m8_offset + ($m6_pitch - $m6_width - $m6_spacing) / 2, $m6_pitch)}]

# core grid, fed from the bumps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 carries no straps, only the via stacks where M5 crosses M8. The kit's via spacing
# above M6 needs a wider cut pitch than pdngen's default arrays, and four rows of cuts keep
# the stack's M6 pad within the deck's 0.64 um across M6.
set stack_rows 4
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over each macro, M5 straps join its M4 supply rails. A key queue draws about 9 mA, so the
# straps are wide (0.312 um, under the deck's 0.48) and dense, six a net on a queue. With one
# thin strap a net, the whole queue's current ran down 0.12 um of M5 to a single M8 crossing.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows $stack_rows
