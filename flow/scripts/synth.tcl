# ==============================================================================
# synth.tcl  Yosys synthesis onto the restricted ASAP7 libraries
# ==============================================================================
yosys -import
source flow/settings.tcl

set netlist   $build_dir/1_synth.v
set report    $build_dir/1_synth.stat
set rtl_files $::env(RTL_FILES)
set merged    $lib_dir/merged_$synth_corner.lib
set dont_use_args {}
foreach cell [concat $dont_use $synth_dont_use] { lappend dont_use_args -dont_use $cell }

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
# Cells and macros load as black boxes: clock gates and SRAMs in the RTL stay
# instances, and the SRAMs' own Verilog models are never elaborated.
read_liberty -lib -overwrite $merged
foreach lib $macro_libs { read_liberty -lib -overwrite $lib }
set blackboxes {}
foreach name $macro_names { lappend blackboxes --blackboxed-module $name }
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# No adder map and no built-in ABC pass: ABC maps the whole netlist for delay
# below, which met timing where the kit's FAx1 and HAxp5 adders did not.
synth -top $design -flatten -noabc
opt -purge

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------
# Flops keep their RTL names for equivalence and scan, and map to LVT only.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -D $synth_period_ps -liberty $merged -constr $constraints {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------
tee -o $report stat -liberty $merged {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $netlist
