# usage: DB=build/penpont_mkr/6_final.odb TABLE=tests/pin_order/penpont_mkr.txt openroad -no_init -exit scripts/write_pin_order.tcl
source scripts/pin_order.tcl

if {![file exists $::env(DB)]} {
  puts "pin order: $::env(DB) is missing"
  exit 1
}
read_db $::env(DB)
set order [pin_order [ord::get_db_block]]

set handle [open $::env(TABLE) w]
puts $handle "# made by scripts/write_pin_order.tcl from $::env(DB)"
puts $handle "# signal pins by die side in order along the edge: west and east from south to north, north and south from west to east"
foreach side {west north east south inside unplaced} {
  if {[dict exists $order $side]} {
    foreach pin [dict get $order $side] {
      puts $handle "$side $pin"
    }
  }
}
close $handle
puts "pin order: [llength [concat {*}[dict values $order]]] pins on [dict size $order] sides written to $::env(TABLE)"
