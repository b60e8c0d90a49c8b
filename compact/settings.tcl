# Layout settings of the compact derivative, on top of the base's (flow/settings.tcl)

# Outline of the cost-down slot: at most 7.0 mm2 of die, pin sides and layers as before.
# The macros fix the width: the south row is 3,724.4 um of macros, a 120 um channel and
# three 20 um gaps, 3,904.4 um, and the core is 3,910.08 um wide. The street between the
# buffer rows is what shrinks, from 920 um to 444 um (449 rows): the smallest outline tried
# that routed with no overflow. Eight rows fewer, the demapper's port flops no longer fit
# between the twiddle tables' pin bands (compact/trials). The margins are the base's.
# Requirement 3's 2:1 outline at 52% would need over 9.4 mm2 of core, so this level holds
# its own ratio and utilization.
set die_width 3930.24
set die_height 1719.90
set core_width 3910.08
set core_height 1697.22
set aspect_ratio 2.304
set utilization 0.743
set outline_reason "the cost-down slot's 7.0 mm2: requirement 3's 2:1 outline at 52% needs over 9.4 mm2 of core"

# The turned twiddle tables (417 um tall) no longer fit at the east edge. They stand unturned at
# the east end of the work street: twiddle 0 under work 1 with its pins down, twiddle 1 over
# work 3 with its pins up, each clear of the work macro's pin edge behind it, whose 380 signal
# pins escape west through the gap with the work macro's pin band and clock buffers.
set east_orient {R0 MX}
set table_clearance 130.0

# Global placement. At the base's 0.60 the first outlines ended global routing with one or two
# Metal2 gcell edges over: the hot spots lay in clusters of about 70% local density, in streets
# that are about 37% full. At 0.50 the same outlines routed with no overflow.
set place_density 0.50

# Pins in data-flow order: each interface is one group, each bus in bit order
set west_groups {{eq_valid eq_ready eq_data}}
set east_groups {{dm_valid dm_ready dm_data}}
set south_groups {
    {scan_en scan_mode scan_in scan_out}
    {bist_start bist_done bist_fail}
    {clk rst_n}
    {pclk presetn}
    {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr}
}

# Held by the floorplan check: the die's ratio and area
set die_ratio_limits {2.0 2.5}
set die_area_limit 7000000.0
