# Copy of the filled block with every fill shape removed
read_db $::env(FLOW)/fill.odb
set block [ord::get_db_block]

set count 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr count
}
if {[llength [$block getFills]] != 0} {
    error "fill shapes left after removing $count"
}
puts "fill shapes removed: $count"

write_db $::env(OUT)/fill.odb
