add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M4 straps below the SRAM row, so that the SRAM pin channels keep their M4 tracks
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($micron)}]
set sram_bottom Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($micron))}]
    }
}
set m4_offset 2.16
set m4_pair 0.39
set m4_count [expr {int(($sram_bottom - 1.0 - $core_bottom - $m4_offset - $m4_pair) / 5.4) + 1}]

# the M4 straps form a grid of their own. Inside the core grid pdngen reports the M2 rails
# around every M4 strap as channels it cannot repair (PDN-0179), even with the straps laid
# exactly over rails of their own net. The core grid's M2 to M5 via stacks pass through the
# straps without regard to them, so each strap must be centred on a rail of its own net. The
# offset is the first strap's centre above the core, a VSS rail, as the first row's bottom
# rail is VSS, and the pair starts with VSS.
define_pdn_grid -name straps -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid straps -layer M4 -width 0.12 -spacing 0.15 -pitch 5.4 -offset $m4_offset \
    -number_of_straps $m4_count
add_pdn_stripe -grid straps -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# one row of cuts, the same array as the core grid's M2 to M5 stack that lands in the strap at
# each crossing: a 2 x 2 array there overlaps the stack's 1 x 2 array and leaves V4 cuts closer
# than the deck's spacing (V4.S.1-2-3)
add_pdn_connect -grid straps -layers {M4 M5} -max_rows 1

# retry-store SRAMs: the core's M5 straps cross them and meet their M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
