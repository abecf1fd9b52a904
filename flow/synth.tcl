# nfu synthesis

yosys -import
source flow/platform.tcl
file mkdir $build_dir

# Read cell and macro views as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs {*}$macro_libs

# Read the RTL, package first, without the macro models
set rtl_files [list rtl/nfu_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $rtl_files} {
        lappend rtl_files $file
    }
}
puts "synth: reading [llength $rtl_files] RTL files"
read_slang --threads $num_threads --keep-hierarchy --top $design_name {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# Keep the top-level units apart so that cells carry their unit's name
set units {}
foreach module [split [string trim [tee -q -s result.string select -list-mod "*\$$design_name.*"]] "\n"] {
    if {[regexp "\\\$$design_name\\.(\[^.\]+)\$" $module -> instance]} {
        setattr -mod -set keep_hierarchy 1 $module
        lappend units $instance
    }
}
puts "synth: units [lsort $units]"

# Elaborate and optimize generic logic, no ABC pre-mapping
synth -top $design_name -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design_name -flatten -noabc -run fine:check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
delete {t:$print} {t:$scopeinfo}
opt -purge

# Name flops after their output bits, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Put every module's wires and cells in name order. Passes leave them in an order that
# changes from run to run, and ABC's result and the enumerated names follow that order,
# so two runs gave different netlists; sorted, the order depends on the names alone.
proc sort_design {} {
    write_rtlil -sort /dev/null
}
sort_design

# Map flops to cells that have a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline -glob $slow_libs */asap7sc7p5t_SEQ_LVT_SS_*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic to LVT and SLVT for delay at the slow corner
set clk_period 888.889
set abc_constraints $build_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
sort_design
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clk_period -constr $abc_constraints {*}$liberty_args {*}$dont_use_args

# Drop the keep marks that held the adder trees through ABC, so that their aliased nets
# merge instead of costing a buffer each
setattr -unset keep w:*
splitnets
opt_clean -purge

# Tie constants in each unit
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell

# Give every cell a public name, then flatten with the unit as prefix
sort_design
yosys rename -enumerate -pattern _%_ *
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
sort_design
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"

# Report cells by unit, flops and the SLVT share
set report [open $build_dir/1_synth_cells.rpt w]
proc count {selection} {
    return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}
set total [count "$design_name/c:*"]
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort $units] {
    puts $report [format "%-24s %8d" $unit [count "$design_name/c:$unit.*"]]
}
puts $report [format "%-24s %8d" top [count "$design_name/c:* $design_name/c:u_*.* %d"]]
puts $report [format "%-24s %8d" total $total]
set macros [count "$design_name/t:fakeram7_128x64 $design_name/t:fakeregfile_128x64 %u"]
set flops [count "$design_name/t:DFFHQN*"]
set gates [count "$design_name/t:ICG*"]
set slvt [count "$design_name/t:*_ASAP7_75t_SL"]
puts $report ""
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "clock gates $gates"
puts $report [format "slvt %d of %d standard cells (%.1f%%)" $slvt [expr {$total - $macros}] [expr {100.0 * $slvt / ($total - $macros)}]]
close $report
set stat_args $liberty_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $build_dir/1_synth_stat.rpt stat {*}$stat_args
puts [exec cat $build_dir/1_synth_cells.rpt]
