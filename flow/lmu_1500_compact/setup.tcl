# Area recovery on the 1.5 GHz grade (lmu_1500_compact): the grade's settings, then these over them
source flow/lmu_1500/setup.tcl

# floorplan
# The compact outline (specification, Compact outline): 71.25% of this netlist's cells with scan and the SRAMs gives
# a core of 5,238 sites by 524 rows (282.852 x 141.48 um), a die of 287.172 x 145.80 um (41,870 um2).
set core_utilization 0.7125
# The macro rows (263 um) leave 9.9 um at each end of this core, 7.4 um of rows beside the halo: the replica banks
# stay in the rows.
set narrow_core_margin 8.0
# release 1.4's pins, their edges, layers and order along each edge, spread over the new outline
set pin_order_lef views/lmu_1500_lp/lmu.lef

# placement
# The band holds the standard cells at about two thirds of its rows, against half in release 1.4.
set place_density 0.72
# Timing repair in layout takes no SLVT cell, so that SLVT stays with the cells that synthesis chose.
lappend dont_use_cells *_ASAP7_75t_SL

# spare cells
# release 1.4's mix: a third inverter and a second AOI22 and OAI22 in each group, and groups of inverters beside
# the sample and report ports, as release 1.3's ECO needed them
set spare_gates {INVx2 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 AOI22x1 OAI22x1 OAI22x1 XOR2x1 BUFx4}
set spare_port_gates {INVx2 INVx2 INVx2 NAND2x1 BUFx4}
# The 25 um pitch leaves 11 columns on this core against 12 on release 1.4's, and registers at the east end up to
# 78 um from a spare flop; 12 columns spread evenly over the core keep release 1.4's count.
set spare_columns_spread 1

source flow/lmu_1500_compact/clock.tcl

# repair
# The scan_en tree is repaired again after the tree and at global routing. On the first layout an inverter that
# repair had put on it at placement drove 21 fF through the band after routing, 361 ps of slew at SS against 320.
set late_case_port_repair 1

# hold margins
# Hold is repaired at global routing to the margin of the repair on the routed database, on wires estimated with
# layer values fitted to the extracted clock nets of a routed layout (release 1.4's fit).
set route_hold_margin 10
set route_hold_layer_rc {
    M2 2.20e-02 2.08e-01
    M3 3.23e-02 1.24e-01
    M4 1.74e-02 1.50e-01
    M5 1.64e-02 1.43e-01
    M6 1.22e-02 1.38e-01
    M7 1.36e-02 1.26e-01
}
