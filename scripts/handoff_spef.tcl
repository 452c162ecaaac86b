set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

# The kit has OpenRCX rules at three process corners: max RC goes with the
# slow corner, nominal with typical and min RC with the fast corner.
set rules_name [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules_name.calibre
if {![file readable $rules]} {
  error "no extraction rules for $corner: $rules"
}

read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $rules_name
extract_parasitics -ext_model_file $rules
write_spef ${output}_$corner.spef
puts "extraction: $corner with [file tail $rules]"
