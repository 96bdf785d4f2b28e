# ------------------------------------------------------------------------------
# pdn.tcl: power grid from the M1 rails to the M9 supply pins
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

load_stage scan_swap

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M1 and M2 follow the rails, and V2 to V4 stacks join them to each M5 strap.
# The M2 rail is kept for the deck: V1 stacks landing on a bare M1 rail have
# no M2 end-cap, and broke the corner spacing of V1 (V1.S.3) 249 times in the
# release run on c024895. Straps of one rail pair up with the other rail's
# beside them. M8 and M9 carry no signals, so their straps are close to the
# deck's widest (2.0 um), with the spacing of wide metal (1.0 um) and more.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

lassign $::env(PDN_CORE_M5) width pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing 0.072 -pitch $pitch -offset 0.3
lassign $::env(PDN_CORE_M6) width pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $pitch -offset 0.5
lassign $::env(PDN_CORE_M7) width pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing 0.416 -pitch $pitch -offset 2.0
lassign $::env(PDN_CORE_M8) width pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 1.0
lassign $::env(PDN_CORE_M9) width pitch
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own via arrays break the cut spacing of V6 to V8 in the deck
# (45 nm), though not in the router's check: spread the cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The macros' supplies are M4 stripes 0.384 um apart. M5 straps of both rails
# alternate across them, so that every stripe has a via within half a strap
# pitch, and the core grid's M6 straps pass over them. M6 stays the core's
# over the macros because it is the only horizontal routing layer there. The
# metadata macro draws nearly as much as a payload macro from a seventh of
# the area, so its straps are twice as dense.
# The macro grids keep the core straps only 0.3 um off each macro, well
# inside the placement halo, so that the rows in the 3.4 um between a payload
# macro and the metadata macro above it still reach a strap.
set halo [lrepeat 4 $::env(PDN_MACRO_HALO)]

define_pdn_grid -name meta -voltage_domains CORE -macro -cells fakeram7_64x28 -halo $halo
lassign $::env(PDN_META_M5) width pitch
add_pdn_stripe -grid meta -layer M5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 0.36
add_pdn_connect -grid meta -layers {M4 M5}
add_pdn_connect -grid meta -layers {M5 M6}

define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeram_256x64 -halo $halo
lassign $::env(PDN_PAYLOAD_M5) width pitch
add_pdn_stripe -grid payload -layer M5 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 0.36
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

pdngen

save_stage pdn
