# Constraints for the timing views

# Source the flow constraints with set_driving_cell made a no-op. write_timing_model
# counts a port's driving cell into every arc, the clock ports' too, and the top then
# adds its own driver again.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] huasco_tile.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
