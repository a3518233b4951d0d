# Parasitics of a routed layout, extracted as sign-off extracts them
# Sourced in an OpenROAD session that holds the layout, or run alone with EXTRACT_DEF and EXTRACT_SPEF set. In the
# router's own session the same commands run its own extraction, which takes no cut resistance and read 12% more
# capacitance than sign-off on the tile, so stages that need sign-off's figures run this file in OpenROAD.

# Layout from its DEF when run alone
set extract_alone [expr {[[ord::get_db] getChip] eq "NULL"}]
if {$extract_alone} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(EXTRACT_DEF)
}

# Resistance of one cut, ohm
# The technology LEF gives the cuts none, and set_layer_rc -via reaches only the estimates, so each cut layer gets
# the value of the platform's RC settings (there in kohm). V9 is missing there and takes V8's value, as in
# sign-off's extraction.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

if {$extract_alone} {
    write_spef $::env(EXTRACT_SPEF)
}
