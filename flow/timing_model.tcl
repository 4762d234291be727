source flow/load.tcl
set corner $::env(VIEW_CORNER)

# this corner's Liberty alone
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $build_dir/views/model.sdc

# The kit's extraction rules are nominal. Capacitance is scaled to the corner's RC extreme, 12% up at the slow
# corner and 12% down at the fast one, the spread of the kit's other rule sets.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $build_dir/views/${top}_$corner.spef
read_spef $build_dir/views/${top}_$corner.spef

set model $build_dir/views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# The model takes the supply ports for signal inputs. They become pg_pins, so that the model's signal pins are
# the netlist's ports.
set file [open $model]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set found [regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text \
    "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
  if {!$found} { error "$model has no $name pin" }
}
set file [open $model w]
puts -nonewline $file $text
close $file
