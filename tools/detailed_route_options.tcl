# Router options of the place-and-route tool

# Let the detailed router leave the tracks where a register file's pins need it
set ::detailed_route_options {-spread_off_track}
