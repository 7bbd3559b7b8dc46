# ===========================================================================
# check_modes.tcl : the scan enable's constant in one sign-off mode
# ===========================================================================
# Reads a level's netlists and one mode's SDC files in the environment that
# scripts/check_modes.py gives it (the caller's, with the mode's variables of
# the sign-off configuration on top), and checks that scan_en is held at the
# mode's value (Specification, section 5.1) and starts no timing path.
#
# Environment: CHECK_NETLISTS (netlists, the top's last), CHECK_TOP,
# CHECK_SDC (SDC files in order), CHECK_MODE, CHECK_VALUE (0 or 1)
#
# Prints one PASS or FAIL line and exits 1 on FAIL; a step that cannot run
# is a FAIL.

proc finish {status text} {
    puts "$status mode $::env(CHECK_MODE): $text"
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

foreach name {CHECK_NETLISTS CHECK_TOP CHECK_SDC CHECK_MODE CHECK_VALUE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

suppress_msg 1212
if {[catch {
    source flow/lib/platform.tcl
    foreach lib [concat [corner_libs SS] [list [driver_lib SS] $sram_lib]] {
        read_liberty $lib
    }
    foreach netlist $::env(CHECK_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(CHECK_TOP)
} message]} {
    finish FAIL "cannot load $::env(CHECK_TOP): $message"
}

# The SDC is read as a whole sign-off run reads it, after the clock tree.
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    if {[catch {source $sdc} message]} {
        finish FAIL "cannot read $sdc: $message"
    }
}

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
    finish FAIL "$::env(CHECK_TOP) has no port scan_en"
}
set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
set text "scan_en reads $value, [llength $paths] timing paths from it\
          (SALU_SCAN_FREE [expr {[info exists ::env(SALU_SCAN_FREE)] ? $::env(SALU_SCAN_FREE) : {unset}}])"
if {$value ne $::env(CHECK_VALUE) || [llength $paths] != 0} {
    finish FAIL "$text; expected $::env(CHECK_VALUE) and none"
}
finish PASS $text
