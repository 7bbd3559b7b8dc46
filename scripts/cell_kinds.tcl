# ===========================================================================
# cell_kinds.tcl : buffers and inverters of a layout by origin
# ===========================================================================

# Counts the cells of KINDS_DB without taps and fill, and its buffers and
# inverters by the name that the step which made them gives them.

if {![info exists env(KINDS_DB)] || ![file isfile $env(KINDS_DB)]} {
    puts "FAIL setup: KINDS_DB names no file"
    exit 1
}
read_db $env(KINDS_DB)

# Name patterns by origin, first match wins (the delay buffers' names
# begin as the placed clock buffers' do)
set kinds {
    interface_repeater  {repeater*}
    clock_delay         {clk_delay* clk_group_delay* clk_trunk_delay* clk_branch_delay* clk_tap_delay* ring_delay*}
    clock_placed        {clk_root* clk_trunk* clk_junction* clk_branch_* clk_slice* clk_registers_root*
                         clk_*_feed* clk_*_tap* clk_gate* ring_root* ring_trunk* ring_gates* ring_registers_*}
    clock_tree          {clkbuf_* clkload*}
    port_buffer         {input* output*}
    hold                {hold*}
    transition_repair   {wire* load_slew* max_length* max_cap*}
    fanout_repair       {split* fanout*}
    setup_repair        {rebuffer* clone*}
    placement_repair    {place*}
}

set counts [dict create]
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        continue
    }
    incr buffers
    set found synthesis
    dict for {kind patterns} $kinds {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set found $kind
                break
            }
        }
        if {$found ne "synthesis"} {
            break
        }
    }
    dict incr counts $found
}
puts [format "KINDS %-20s %7d" cells $cells]
puts [format "KINDS %-20s %7d" buffers_inverters $buffers]
dict for {kind count} $counts {
    puts [format "KINDS %-20s %7d" $kind $count]
}
