# ------------------------------------------------------------------------------
# pdn.tcl                      supply grid of the core and the macros
# ------------------------------------------------------------------------------
source flow/settings.tcl

load_stage scan

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap sizing
# ------------------------------------------------------------------------------
# Load: at most 100 mW (ten banks at 80 pJ an access and some 30 mW of logic),
# 83 mA at 1.2 V, or J = 2.1e-8 A/um2 over the 4.0 mm2 core. The block takes
# half of the 3% budget, 18 mV a rail, and leaves the rest to the chip.
#
# TopMetal1 (0.021 ohm/sq), fed only at the die's north and south ends as a
# worst case, with straps of width w at pitch P per net over L = 1630 um:
#   drop = J P (0.021 / w) L^2 / 8 <= 18 mV  gives  P / w <= 120.
# w = 2.2 um at P = 151.2 um drops 10 mV (0.8%). Twice the estimated power
# would still stay within the block's 3%, and the chip's TopMetal2 feeds the
# straps far more often than at their ends.
#
# Metal1 rails (0.44 um, 0.135 ohm/sq) fed by TopMetal1 every 151.2 um drop
#   J 7.56 (0.135 / 0.44) 151.2^2 / 8 = 0.14 mV.
#
# Metal5 over a bank (0.103 ohm/sq): 7.7 mA a bank at one access a cycle,
# shared by four 4 um straps a net and fed by TopMetal1 every 151.2 um, drops
# 0.2 mV along the straps.
set rail_width       0.44
set top_width        2.2
set top_pitch        151.2
set top_offset       37.8
set macro_width      4.0
set macro_pitch      48.0
set macro_offset     8.0

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# No Metal5 straps over the spine, where Metal5 carries the horizontal buses:
# the rails take their current straight from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
  -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
define_pdn_grid -name banks -macro -cells $macro_master -grid_over_boundary \
  -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid banks -layer Metal5 -width $macro_width -pitch $macro_pitch \
  -offset $macro_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
