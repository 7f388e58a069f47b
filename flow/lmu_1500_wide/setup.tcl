# Wide capture banks on the 1.5 GHz grade (lmu_1500_wide): the grade's settings, then these over them
source flow/lmu_1500/setup.tcl

# floorplan
# Release 1.5's core of 5,238 sites by 524 rows (282.852 x 141.48 um) in its die of 287.172 x 145.80 um, with its
# pins copied from its abstract.
set core_size {5238 524}
set pin_lef views/lmu_1500_compact/lmu.lef
set capture_banks_per_site 2
# Thirteen macros and six channels make a row of 251.0 um, centred, so each row end is 6 um wider than release 1.5's.
# Gaps between capture groups under the north pins cost row density and gave no placed slack, because the pins'
# wires cross the macros above M4 as in release 1.5.
set narrow_core_margin 8.0

# placement
set place_density 0.72
lappend dont_use_cells *_ASAP7_75t_SL

# spare cells
set spare_gates {INVx2 INVx2 INVx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 AOI22x1 OAI22x1 OAI22x1 XOR2x1 BUFx4}
set spare_port_gates {INVx2 INVx2 INVx2 NAND2x1 BUFx4}
set spare_columns_spread 1

source flow/lmu_1500_wide/clock.tcl

# repair
set late_case_port_repair 1

# hold margins
set route_hold_margin 10
set route_hold_layer_rc {
    M2 2.20e-02 2.08e-01
    M3 3.23e-02 1.24e-01
    M4 1.74e-02 1.50e-01
    M5 1.64e-02 1.43e-01
    M6 1.22e-02 1.38e-01
    M7 1.36e-02 1.26e-01
}
