# Power grid: M1/M2 rails, M5 risers, M8/M9 mesh, M5 straps over the SRAMs

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M8 runs parallel to the rails, so narrow M5 risers cross the rails and carry
# them up to the mesh in via stacks. M6 and M7 stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# M8 and M9 take the widest straps the deck allows, with the 1.0 um that
# wide shapes need between them and some room. M8 runs at 12.5 um because
# the eight-row stacks below limit the supply to the SRAM pins. At 25 um the
# flow's own static analysis left 0.04% below the 3% limit there.
# The offset keeps a VDD strap below the notch. At 5.0 um the last one
# (120.78 to 122.78 um) crossed the notch's keep-out at 122.66 um and was
# dropped east of the notch corner, so the rows under the notch got VDD only
# from 12.5 um further south. The port buffers at the east end of that band
# then read the worst drop (3.08% in the full run r11). At 4.8 um, grid
# analysis on a placed database took the worst VDD drop from 3.91% to 2.64%
# on its own bump grid, and the worst cell moves into the middle of the die.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 4.8
# The M9 straps are lined up with the bump pads, which sit on a 50 um grid for
# each rail. The offset puts VSS centres 4.65 um and VDD centres 7.85 um past
# each 12.5 um step from the die edge, so every 16 um pad covers two straps
# of its own rail. Thin M9 spreads the current badly from a single strap.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 12.5 -offset 3.57
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stock V6 arrays stand too close for the deck, and so do V8 arrays.
# Each stack is held to eight cut rows, because the deck allows M6 no more
# than 0.64 um across its direction. The pads then stand 0.60 um tall, and
# the M7 pad of the V6 array gives the V7 cuts their 11 nm end enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The SRAMs have horizontal M4 supply pins. M5 straps cross them and stack up
# to the M8 mesh. Over a macro M6 is the only horizontal signal layer, and
# each stack blocks it where an M8 strap passes, so the straps keep the core
# grid's 10.8 um pitch. At 5.4 um, global routing overflowed 428 times on M6,
# almost all over the staging row. At 21.6 um some narrow banks get no strap
# and pdngen stops (PDN-0233).
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
