add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails on M1 and M2 and straps on M5 and M6 feed the top's own cells. M7 runs over the
# whole die and joins the slices' M6 pins. M8 and M9 are wide and carry the current from
# the bumps on M9 to everything below, so the M9 straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, below the 45 nm of the rule deck, and V8 cuts closer
# than the stream-out check accepts, so the via arrays above M6 get a pitch of their own
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
define_pdn_grid -name slices -macro -cells lutx_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# operand queue macros, whose supply pins are M4 bars under the M5 straps
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
