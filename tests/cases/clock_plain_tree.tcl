# Bad input for clock-check: a stock clock tree on a placed database, with no macro clock lead
source flow/settings.tcl
set_thread_count 3
read_db $::env(PLAIN_TREE_IN)
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -dont_use_dummy_load
write_db $::env(PLAIN_TREE_OUT)
