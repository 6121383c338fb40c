# Top power grid: spine rails and straps, SRAM grids, M8 and M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh
# M8 and M9 carry only power. Each net has a 1.6 um strap every 8.64 um on
# both layers, and the supply pins of the top are its M9 straps. Narrow M7
# straps every 10.8 um join the mesh to the M6 straps below, in the spine
# and over the tiles, and leave nine tenths of M7 to signals.
set mesh_width 1.6
set mesh_pitch 8.64

# Spine
# Rails on M1 and M2, M5 and M6 straps as in the tile
define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid spine -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# The kit's V6, V7 and V8 rules need wider cut pitches than pdngen's defaults
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Each SRAM takes its current from M8 through stacked vias to M5 straps laid
# over its M4 supply pins. At the power that the specification allows each
# macro and the platform's via resistances (V5 11.8, V6 8.2, V7 8.2 ohm, so
# 28.2 ohm a stack), the stacks of one net must hold the drop to 7 mV. The
# M8 mesh crosses a 42 um macro at least 4 times a net, which sets how many
# M5 straps each net needs over the macro.
set supply 0.63
set stack_resistance 28.2
set stack_drop_mv 7.0
set sram_pitch 100.0
foreach {name power_mw} {fakeram7_256x32 3.0 fakeram_256x64 5.0 fakeram_256x128 8.0} {
  set master [[ord::get_db] findMaster $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set current_ma [expr {$power_mw / $supply}]
  set stacks [expr {int(ceil($current_ma * $stack_resistance / $stack_drop_mv))}]
  set crossings [expr {int(floor($height / $mesh_pitch))}]
  set straps [expr {int(ceil(double($stacks) / $crossings))}]
  set sram_pitch [expr {min($sram_pitch, ($width - 1.0) / $straps)}]
  puts [format "%s: %.1f mA, %d stacks a net, %d M8 crossings, %d M5 straps" \
    $name $current_ma $stacks $crossings $straps]
}

# One pitch serves every SRAM, the densest need rounded down to the M5
# track. Straps start 0.5 um in from the lower-left corner.
set sram_pitch [expr {floor($sram_pitch / 0.048) * 0.048}]
puts [format "SRAM M5 straps: a pair every %.3f um" $sram_pitch]

# The grid's halo is 0.1 um inside the rows' halo of 2.0 um. With both at
# 2.0, the outer rail of the first row beside an SRAM lay 5 nm inside the
# grid's halo and got no via to the spine straps, so it was fed only from
# beyond the SRAM (VSS 12.9 mV at the deskew SRAMs' clock leaves, release-2).
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram7_256x32 fakeram_256x64 fakeram_256x128} -halo {1.9 1.9 1.9 1.9}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_pitch -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}

# M6 and M7 straps over the SRAMs
# A stack straight from M5 to M8 left M6 and M7 pads as tall as the M8 strap
# is wide, over the deck's 640 nm for M6 (M6.W.2) and short of its V7
# enclosure (V7.M7.EN.1). The stacks now step through straps as in the spine,
# at twice the spine's density: at the spine's own pitch the deskew SRAMs'
# pins dropped 13.1 mV (top-route-4), over the top's 12.6 mV share, where the
# direct stacks had dropped 10.7 mV (top-route-3).
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}

# Tiles
# A tile's supply pins are its M6 straps, joined to the M7 straps that cross them
define_pdn_grid -name tiles -macro -voltage_domains CORE -cells recombiner_tile \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
