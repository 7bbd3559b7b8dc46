# ===========================================================================
# synth.tcl : Yosys synthesis of one level
# ===========================================================================

yosys -import
source flow/lib/platform.tcl

set top      $::env(TOP)
set netlist  $::env(NETLIST)
set reports  $::env(REPORTS)
set libs     [corner_libs SS LVT]

# ---------------------------------------------------------------------------
# Cells and macros as black boxes
# ---------------------------------------------------------------------------
foreach lib [concat $libs [list $sram_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------
set slang_args [list --top $top --ignore-assertions]
if {[llength $::env(KEEP_MODULES)]} {
    lappend slang_args --keep-hierarchy
}
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------
# Modules that the floorplan places by instance name are mapped on their
# own and flattened last, so that their cells keep the instance's prefix.
# Elaboration names each instance's module after its path (NAME$top.path).
foreach module $::env(KEEP_MODULES) {
    setattr -mod -set keep_hierarchy 1 $module$*
}
# The stock full-adder map is left out: ABC maps the adders for delay.
synth -top $top -flatten -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names
# Single-bit wires and cells named after them let the equivalence check
# pair the registers of the RTL with the flops of the netlist.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
dfflibmap {*}$lib_args {*}$dont_use
opt
setundef -zero

set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# ABC script
# Structural choices and delay-driven mapping kept the adders parallel; the
# default script rebuilt them as ripple chains 400 ps slower.
set abc_script $reports/abc.script
set file [open $abc_script w]
puts $file "strash; dch; map -B 0.9; topo; stime -c; buffer -c; upsize -c; dnsize -c"
close $file
abc {*}$lib_args {*}$dont_use -script $abc_script -constr $constraints -D $::env(CLOCK_PERIOD)

# The netlist reader of the back end takes no parameters, and a hardened
# block is instantiated with its defaults, so the overrides that elaboration
# wrote on its instances are dropped.
foreach module $::env(BLACKBOXES) {
    set dump [tee -q -s result.string dump t:$module]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Gates of a kept module get public names, which flatten prefixes with the
# instance's path; registers keep theirs.
foreach pattern $::env(KEEP_MODULES) {
    foreach module [split [string trim [tee -q -s result.string select -list-mod $pattern$*]] "\n"] {
        yosys cd $module
        set index 0
        foreach cell [split [string trim [tee -q -s result.string select -list t:*]] "\n"] {
            set name [string range $cell [string length $module/] end]
            if {[string index $name 0] eq "\$"} {
                yosys rename $name gate_$index
                incr index
            }
        }
        yosys cd
        setattr -mod -unset keep_hierarchy $module
    }
}
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped -assert
tee -o $reports/synth_stat.txt stat {*}$lib_args -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $netlist

# Counts
proc count_cells {pattern} {
    set names [string trim [tee -q -s result.string select -list $pattern]]
    return [expr {$names eq "" ? 0 : [llength [split $names "\n"]]}]
}
set stat [read [open $reports/synth_stat.txt]]
regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> chip_area
regexp {of which used for sequential elements: ([0-9.]+)} $stat -> flop_area
set file [open $reports/synth.rpt w]
puts $file [format "%-16s %d" cells        [count_cells t:*]]
puts $file [format "%-16s %d" flops        [count_cells t:DFF*]]
puts $file [format "%-16s %d" clock_gates  [count_cells t:ICG*]]
puts $file [format "%-16s %d" buffers      [count_cells t:BUF*]]
puts $file [format "%-16s %d" macros       [expr {[count_cells t:fakeram*] + [count_cells t:salu_row]}]]
puts $file [format "%-16s %.1f" area_um2   $chip_area]
puts $file [format "%-16s %.1f" flop_area_um2 $flop_area]
close $file
