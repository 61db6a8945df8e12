# ==============================================================================
# unit_size.tcl  Synthesis that keeps the units, size by unit
# ==============================================================================
yosys -import
source flow/settings.tcl

set size_dir  [expr {[info exists ::env(SIZE_DIR)] ? $::env(SIZE_DIR) : "build/size_units"}]
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob rtl/*.sv]]}]
set merged    $lib_dir/merged_$synth_corner.lib
set dont_use_args {}
foreach cell [concat $dont_use $synth_dont_use] { lappend dont_use_args -dont_use $cell }
file mkdir $size_dir

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
# Same reading as the flat synthesis, but slang keeps every instance as a module
# of its own (type$path), so each walker and each lane can be counted.
read_liberty -lib -overwrite $merged
foreach lib $macro_libs { read_liberty -lib -overwrite $lib }
set blackboxes {}
foreach name $macro_names { lappend blackboxes --blackboxed-module $name }
read_slang -D SYNTHESIS --top $design --ignore-assertions --keep-hierarchy {*}$blackboxes {*}$rtl_files
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Unit boundaries
# ------------------------------------------------------------------------------
# Synchronizers, clock gates, FIFOs and macro wrappers flatten into the unit
# that holds them. Walkers and lanes stay levels of their own.
set units {command_ingress zone_allocator config_registers walker_array sgl_walker
           read_issue translation_bridge data_router staging_buffer reorder_table
           release_engine release_lane completion_unit}
foreach unit $units {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
synth -top $design -flatten -noabc
opt -purge

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------
setundef -zero
set constraints $size_dir/abc.constr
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
# Reports
# ------------------------------------------------------------------------------
set liberty_args [list -liberty $merged {*}[concat {*}[lmap lib $macro_libs { list -liberty $lib }]]]
tee -o $size_dir/unit_size.stat stat {*}$liberty_args -top $design
tee -o $size_dir/unit_size_hierarchy.stat stat {*}$liberty_args -hierarchy -top $design
set json_file $size_dir/unit_size.json
tee -q -o $json_file stat {*}$liberty_args -json -hierarchy -top $design

# ------------------------------------------------------------------------------
# Table by unit
# ------------------------------------------------------------------------------
# Cells and area count standard cells only. Macros are listed apart.
package require json
set channel [open $json_file]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

proc module_size {record count area} {
    set cells  [dict get $record num_cells $count]
    set size   [dict get $record num_cells $area]
    set flops  0
    set macros 0
    dict for {type figures} [dict get $record num_cells_by_type] {
        if {[string match *DFF* $type]} {
            incr flops [dict get $figures $count]
        } elseif {[string match fakeram* $type]} {
            incr macros [dict get $figures $count]
            set size [expr {$size - [dict get $figures $area]}]
        }
    }
    list 1 [expr {$cells - $macros}] $flops $macros $size
}

proc add_sizes {left right} {
    lmap one $left two $right { expr {$one + $two} }
}

set rows {}
set unit_sum {0 0 0 0 0}
foreach unit $units {
    set size {0 0 0 0 0}
    dict for {name record} $modules {
        if {[string match "\\\\$unit\\$*" $name]} {
            set size [add_sizes $size [module_size $record count area]]
        }
    }
    if {[lindex $size 0] == 0} {
        error "unit_size: no instance of $unit in the synthesized design"
    }
    lappend rows $unit $size
    if {$unit ni {sgl_walker release_lane}} {
        set unit_sum [add_sizes $unit_sum $size]
    }
}
set top [dict get $modules "\\$design"]
set glue [module_size $top local_count local_area]
lappend rows "top level" $glue
set total [module_size $top count area]

# Units and glue must add up to the design, or a module was missed
set unit_sum [add_sizes $unit_sum $glue]
if {[lrange $unit_sum 1 3] ne [lrange $total 1 3]} {
    error "unit_size: units add up to [lrange $unit_sum 1 3] against [lrange $total 1 3] for the design"
}

set channel [open $size_dir/unit_size.txt w]
set format "%-18s %9s %8s %7s %7s %10s %8s %8s"
puts $channel [format $format Unit Instances Cells Flops Macros "Area um2" "Cells %" "Area %"]
foreach {unit size} [concat $rows [list total $total]] {
    lassign $size count cells flops macros area
    set cell_share [format %.1f [expr {100.0 * $cells / [lindex $total 1]}]]
    set area_share [format %.1f [expr {100.0 * $area / [lindex $total 4]}]]
    puts $channel [format $format $unit $count $cells $flops $macros [format %.1f $area] $cell_share $area_share]
}
close $channel
