set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(DB)

# An unrouted database gives an empty file, and power then estimates its parasitics from placement.
if {![design_is_routed]} {
  close [open $::env(SPEF) w]
  exit
}

# nominal extraction, for power at the typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
