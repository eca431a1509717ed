# Power grid on M1 to M7

source flow/open.tcl
open_stage $results/3_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps
#
# The bumps land on M7 on a 40 um grid, VDD and VSS in a checkerboard, in two
# rows. At about 40 mW over the planned 380 x 76 um the load is near 2 uA/um2
# (57 mA at 0.7 V), so each of the nine or ten bumps of a rail feeds about
# 6 mA, and the 3% budget is 21 mV a rail.
#
# M7 (0.4 ohm/sq) carries the current north and south to the bump rows. A
# 0.544 um strap of each net every 2.72 um, interleaved, is 2.0 ohm/sq a net.
# At every 5.44 um, M7 carried 12 of the 24.1 mV of VSS drop at the worst
# point of route-01 (a channel cell midway between the bump rows), and the
# rails most of the rest; signals used 1.2% of M7. The strap cannot be wider
# than 0.64 um (M7.W.2), so there are twice as many. They take 40% of M7.
#
# M6 (0.38 ohm/sq) spreads the current east and west between the columns.
# The 0.288 um pairs every 5.4 um are 7.1 ohm/sq a net, 2.8 mV over 20 um, and
# leave 84% of the M6 tracks to the signals that cross the macros.
#
# M5 pairs every 5.4 um bring the current down to the M1 and M2 rails, so no
# cell is more than 2.7 um of rail from a strap, and cross the macros' M4
# supply bars.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, and the DRC deck wants 45 (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# The macros' supply pins are M4 bars, which the M5 straps cross.
set halo [lrepeat 4 $::env(MACRO_HALO)]
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo $halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

require_supplies floorplan
save_stage $results/4_pdn.odb
