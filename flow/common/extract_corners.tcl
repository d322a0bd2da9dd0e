# Parasitics of a routed level at each corner, from its final DEF

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The kit's extraction rules are nominal. The slow corner takes maximum RC and
# the fast one minimum RC, which scale every capacitance by EXTRACT_SCALE
# against nominal; resistance stays nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

# Each adjust_rc scales the values as extracted, not as last adjusted.
foreach {corner scale} $::env(EXTRACT_SCALE) {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(EXTRACT_DIR)/$::env(EXTRACT_LEVEL)_$corner.spef
}
