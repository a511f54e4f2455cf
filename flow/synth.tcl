# ============================================================================
# synth.tcl : flat Yosys synthesis at the slow corner
# ============================================================================

yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist   $build_dir/1_synth.v
set report    $build_dir/1_synth_stat.txt

# Approved cells
set dont_use_args {}
set channel [open $dont_use_file r]
foreach cell [split [string trim [read $channel]] \n] {
    lappend dont_use_args -dont_use $cell
}
close $channel
foreach pattern $flow_dont_use {
    lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

# Read
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}
set slang_args {}
foreach dir $::env(RTL_INCLUDE) {
    lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
    lappend slang_args -D $define
}
read_slang --threads 1 -D SYNTHESIS --top $top {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $top -run :fine -extra-map $kogge_stone
synth -top $top -run fine: -noabc -extra-map $kogge_stone

# Reset opens the gate
# A register whose synchronous reset overrides its enable is rebuilt with
# the reset folded into the enable, so its clock gate opens for the reset.
dfflegalize \
    -cell {$_DFF_?_}       01 \
    -cell {$_DFFE_??_}     01 \
    -cell {$_DFF_???_}     01 \
    -cell {$_DFFE_????_}   01 \
    -cell {$_DFFSR_???_}   01 \
    -cell {$_DFFSRE_????_} 01 \
    -cell {$_SDFF_???_}    01 \
    -cell {$_SDFFCE_????_} 01 \
    -cell {$_DLATCH_?_}    01
select -assert-none {t:$_SDFFE_*}
opt_merge
opt_clean

# Clock gates
select -set fixed_gates t:$clock_gate_cell
set flops [llength [split [string trim [tee -q -s result.string select -list {t:$_*DFF*}]] \n]]
set gate_log [tee -s result.string clockgate -pos $clock_gate_cell ENA:CLK:GCLK -min_net_size $clock_gate_min]
opt_clean
if {![regexp {Converted (\d+) FFs} $gate_log -> gated]} {
    set gated 0
}
set channel [open $build_dir/1_synth_gating.txt w]
puts $channel [format "gated_flops      %d" $gated]
puts $channel [format "flops            %d" $flops]
puts $channel [format "gated_share_pct  %.1f" [expr {100.0 * $gated / max($flops, 1)}]]
close $channel

# Test mode opens every inferred gate, as it does the wrapper gates.
yosys cd $top
set inferred [tee -q -s result.string select -list t:$clock_gate_cell @fixed_gates %d]
foreach path [split [string trim $inferred] \n] {
    if {$path eq ""} continue
    connect -port [lindex [split $path /] end] SE test_mode
}
yosys cd

# Register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_DLATCH*}

# Flops and logic
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $build_dir/abc.constr -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

# Reports and netlist
tee -o $build_dir/1_synth_check.txt check -assert -mapped
tee -o $report stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
