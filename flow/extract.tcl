# Extraction of the routed database, for the ECO stage and the hand-off
# parasitics. The technology LEF gives the cut layers no resistance, so the
# extractor would count every via as a short; each cut layer gets the kit's
# via resistance, the figure that its RC settings give global-route
# estimates (in ohms here, kilohms there). The extractor hands nothing to
# the timer by itself, so the result is written to a SPEF file and read
# back, and timing after this call is on the extraction.
set cut_resistance_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
proc extract_routed {spef_file} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    file mkdir [file dirname $spef_file]
    write_spef $spef_file
    read_spef $spef_file
}
