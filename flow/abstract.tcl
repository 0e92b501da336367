source flow/common.tcl

# The timing view is written without port drivers, so that the top's own
# buffers are not counted twice.
set ::timing_view 1
load_stage $::env(ABSTRACT_STAGE)

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers [file join $build_dir abstract.lef]
write_timing_model -library_name ${level}_slow [file join $build_dir abstract_slow.lib]
