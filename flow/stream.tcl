# ============================================================================
# stream.tcl : GDS from the final DEF through KLayout
# ============================================================================

set ::env(FLOW_BUILD) [lindex $argv 0]
source flow/settings.tcl

set def      $build_dir/6_final.def
set gds      $build_dir/6_final.gds
set tech_dir $build_dir/klayout

# ----------------------------------------------------------------------------
# Run-time layer map
# ----------------------------------------------------------------------------

# KLayout reads the LEF paths of a .lyt relative to the DEF's folder, so the
# copy names the LEFs that the database was built from, counted from there.
file mkdir $tech_dir
file copy -force $layer_props $tech_dir/[file tail $layer_props]
set lefs [list $tech_lef]
foreach lef $cell_lefs {
    lappend lefs $build_dir/lef/[file tail $lef]
}
lappend lefs {*}$macro_lefs
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $layer_map \
    --output $tech_dir/[file tail $layer_map] \
    --reference-dir $build_dir \
    --lef-files {*}$lefs >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The SRAM views ship no layout, so their cells stay empty in the GDS.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
file delete $gds
exec klayout -zz \
    -rd design_name=$top \
    -rd in_def=$def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$gds \
    -rd tech_file=$tech_dir/[file tail $layer_map] \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $gds]} {
    error "KLayout wrote no $gds"
}
puts "stream: $gds, [file size $gds] bytes"
