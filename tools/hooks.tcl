# Router hooks

# Move the tracks into step with the rows
proc hook_tracks {} {
  align_tracks
}
