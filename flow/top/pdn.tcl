# Top power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the mesh up to M9
# Offsets count from the core's corner, 0.27 um inside the die's, so the straps stay where they
# were over a core equal to the die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pitch is half the M6 one, because each bank draws 3 mW through M4 rails only 0.096 um wide.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.23
# The M6 offset keeps the pair nearest the notch floor wholly below it.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.73
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.73
# M8 and M9 carry only power, so they cover about 63% of their area. Each M8 pair sits within
# 0.4 um of the partitions' M6 supply pins of both rows, so that little current runs along M7.
add_pdn_stripe -grid top -layer M8 -width 0.85 -spacing 0.5 -pitch 2.7 -offset 0.54
add_pdn_stripe -grid top -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 0.73
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 and V8 cuts wider than the default arrays, which break the via spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.228

# Cover each partition with M7 pairs every 5.4 um, one of them on its vertical centre line
# Sign-off's drop analysis draws a partition's current from the middle of each M6 pin, so the
# pair on the centre line takes most of it straight up from the pins.
define_pdn_grid -name partitions -macro -cells tdec_chan -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.144 -pitch 5.4 -offset 5.218
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Cover the banks with M6 and M7 every 5.4 um and join their M4 supply pins to the M5 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.144 -pitch 5.4 -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
