source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_INPUT)

# The halo cuts the rows around each macro, which keeps cells out of it. Tap cells
# also serve as end caps, so every row segment beside a macro starts and ends on one.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.0 \
  -halo_width_y 2.16

write_db $::env(FLOW_OUTPUT)
