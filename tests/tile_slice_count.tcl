# Slice count on a moved register

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Check that the placed tile passes
puts "test: slice count on the placed tile"
source $::env(SLICE_COUNT)

# Move one scripted register 5 um north, out of its row
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst slice] ne "NULL"} {
    set moved $inst
    break
  }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 5 * [$block getDbUnitsPerMicron]}]
puts "test: [$moved getName] moved 5 um north"

# The count must now fail
if {![catch {source $::env(SLICE_COUNT)} message]} {
  puts "test: FAIL, the slice count passed a moved register"
  exit 1
}
puts "test: PASS, the slice count stopped: $message"
