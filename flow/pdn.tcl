# =============================================================================
# pdn.tcl : power grid from the M1/M2 rails to the M9 mesh
# =============================================================================

source flow/common.tcl
load_stage floorplan

# =============================================================================
# Supply nets
# =============================================================================

# Cells and SRAM macros have VDD and VSS; the platform's VDDPE, VDDCE and
# VSSE pin names join them too.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 crosses the SRAMs' M4 supply pins at the same 5.4 um pitch as over
# the rows. M6 and M7 carry the current up to the mesh at twice that pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.0

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Vias
# The cut pitches keep the via arrays of V6 and V8 at the spacing that the
# rule deck wants; pdngen's own arrays are too dense there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# SRAM macros
# =============================================================================

# Each SRAM's supply pins are horizontal M4 bars over its whole width; the
# core grid's M5 straps pass over the macro and drop a via on each bar.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} \
    -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
