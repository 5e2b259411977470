# Bad input for the base-layer XOR: the ECO layout with one cell moved by a site
# Environment: ECO_DB, ECO_MOVED_DEF

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set inst [$block findInst spare_00_inv_0]
if {$inst eq "NULL"} {
  error "no cell spare_00_inv_0 to move"
}
lassign [$inst getLocation] x y
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
$inst setLocation [expr {$x + $site}] $y
puts "eco moved: [$inst getName] from $x $y to [expr {$x + $site}] $y"
write_def $::env(ECO_MOVED_DEF)
