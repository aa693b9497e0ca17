# Check that every tile pin lies on the top's routing tracks, on a top database
# (CHECK_ODB); exits with an error on any pin between the tracks.

source flow/top/pin_tracks.tcl
read_db $::env(CHECK_ODB)
set off [block_pins_off_tracks cms_tile]
if {$off > 0} {
  error "pin_tracks: FAIL, $off tile pins lie between the top's tracks"
}
puts "pin_tracks: PASS, every tile pin on the top's tracks"
