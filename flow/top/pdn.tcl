# Power grid of scmp_top, M1 to M9

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid and the mesh above it
# The partitions block M1 to M6, so only M7 to M9 cross them. The SRAMs block M1 to M4,
# so M5 and up cross them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the deck's cut
# spacing, so their cut pitch is set here.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, whose supply pins are M4 stripes across the macro
# The halo is 0.8 um above and below: rows start 1.0 um from an SRAM, and with a
# halo of 1.0 the first rail's via stack (down to 86.08 above an SRAM top at 85.10)
# fell into it, so that rail was fed only beyond the SRAM's span and the first row
# dropped 3.21% at the core tree's buffers (top-final-1). At 0.8 the stack is placed.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128 fakeram_256x64} \
  -halo {1.0 0.8 1.0 0.8}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions, whose supply pins are on M6
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {scmp_channel} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
