# Power grid of the channel partition, M1 to M6, supply pins on M6

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, straps on M5 and M6. The top reaches the
# M6 straps from M7, so they are the partition's supply pins.
define_pdn_grid -name channel_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid channel_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid channel_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid channel_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid channel_grid -layers {M1 M2}
add_pdn_connect -grid channel_grid -layers {M2 M5}
add_pdn_connect -grid channel_grid -layers {M5 M6}
