# Low-power implementation of the 1.5 GHz grade: the grade's settings, then these over them
source flow/lmu_1500/setup.tcl

# floorplan
# Release 1.3's outline: 63.13% of this netlist's cells with scan and the SRAMs gives its core of 5,571 sites by 556
# rows (300.834 x 150.12 um), which the footprint check holds.
set core_utilization 0.6313
# release 1.3's pins, from its committed abstract
set pin_lef views/lmu_1500_status/lmu.lef

# placement
# Timing repair in layout takes no SLVT cell, so that SLVT stays with the cells that synthesis chose (8% of them).
lappend dont_use_cells *_ASAP7_75t_SL

# spare cells
# A third inverter and a second AOI22 and OAI22 in each group, and groups of inverters beside the sample and report
# ports, as release 1.3's ECO needed them.
set spare_gates {INVx2 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 AOI22x1 OAI22x1 OAI22x1 XOR2x1 BUFx4}
set spare_port_gates {INVx2 INVx2 INVx2 NAND2x1 BUFx4}

source flow/lmu_1500_lp/clock.tcl

# hold margins
# Hold is repaired at global routing to the margin of the repair on the routed database, on wires estimated with
# layer values fitted to the extracted clock nets of a routed layout. The kit's values read the core tree 16 ps
# late against extraction, so that port paths read hold up to 23 ps better before routing than after it, and the
# repair on the routed database padded them again.
set route_hold_margin 10
set route_hold_layer_rc {
    M2 2.20e-02 2.08e-01
    M3 3.23e-02 1.24e-01
    M4 1.74e-02 1.50e-01
    M5 1.64e-02 1.43e-01
    M6 1.22e-02 1.38e-01
    M7 1.36e-02 1.26e-01
}
