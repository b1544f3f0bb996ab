# Ananas-TRG sign-off configuration

include = "signoff/ananas_trg.limits.toml"
name = "ananas_trg-$variant"
design = "design.$variant.json"

[vars]
variant = "base"
build = "build/base"

# The kit's library folder whose Liberty of the standard cells and SRAMs every step reads, synthesis, the
# flow and the hand-off views from here too
liberty = "$PDK_ROOT/ihp-sg13g2/libs.ref"

[files]
synth = "$build/synth/ananas_trg.v"
def = "$build/final/ananas_trg.def"
gds = "$build/final/ananas_trg.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ananas_trg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ananas_trg.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib = { slow = "$liberty/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$liberty/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$liberty/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$liberty/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$liberty/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$liberty/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$liberty/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$liberty/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$liberty/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

# Decks
[decks]
extra_rules = false

# Clock domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_level", "u_cfg.ack_level"]
reason = "the request and acknowledge levels of the four-phase APB handshake, each into a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_word", "u_apb.req_wdata"]
to = ["u_cfg.cmd_write", "u_cfg.cmd_word", "u_cfg.cmd_wdata"]
reason = "the request words are loaded at the edge that raises the request and held until it has fallen, and the core domain takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_error", "u_cfg.ack_rdata"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "the acknowledge words are loaded at the edge that raises the acknowledge and held while it is high, and the APB domain takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "the raw resets are asserted without a clock and reach only the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync"]
modes = ["func"]
reason = "the core domain's synchronized reset (core_rst_n, from the second stage of its synchronizer) reaches the APB domain only through a reset synchronizer of its own, which asserts with it and releases two APB edges after it, so that the APB side sees every core reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode takes the resets past the synchronizers, and the tester changes them only while the clocks are stopped"

# Supply feed points, where the chip's TopMetal2 rails cross the block's TopMetal1 straps. The rails are
# assumed to run east and west, alternating VDD and VSS every 50 um, so each supply has a rail every 100 um:
# VDD at y = 50, 150, ... 1650 um and VSS at y = 100, 200, ... 1700 um. The straps are 3.2 um wide at a
# 75.6 um pitch, VDD from x = 66.78 um and VSS from x = 28.98 um.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 66.78, 50.0], ["TopMetal1", 142.38, 50.0], ["TopMetal1", 217.98, 50.0], ["TopMetal1", 293.58, 50.0], ["TopMetal1", 369.18, 50.0], ["TopMetal1", 444.78, 50.0], ["TopMetal1", 520.38, 50.0], ["TopMetal1", 595.98, 50.0], ["TopMetal1", 671.58, 50.0], ["TopMetal1", 747.18, 50.0], ["TopMetal1", 822.78, 50.0], ["TopMetal1", 898.38, 50.0], ["TopMetal1", 973.98, 50.0], ["TopMetal1", 1049.58, 50.0], ["TopMetal1", 1125.18, 50.0], ["TopMetal1", 1200.78, 50.0], ["TopMetal1", 1276.38, 50.0], ["TopMetal1", 1351.98, 50.0], ["TopMetal1", 1427.58, 50.0], ["TopMetal1", 1503.18, 50.0], ["TopMetal1", 1578.78, 50.0], ["TopMetal1", 1654.38, 50.0], ["TopMetal1", 1729.98, 50.0], ["TopMetal1", 1805.58, 50.0], ["TopMetal1", 1881.18, 50.0], ["TopMetal1", 1956.78, 50.0], ["TopMetal1", 2032.38, 50.0], ["TopMetal1", 2107.98, 50.0], ["TopMetal1", 2183.58, 50.0], ["TopMetal1", 2259.18, 50.0], ["TopMetal1", 2334.78, 50.0], ["TopMetal1", 2410.38, 50.0], ["TopMetal1", 2485.98, 50.0], ["TopMetal1", 2561.58, 50.0], ["TopMetal1", 2637.18, 50.0], ["TopMetal1", 2712.78, 50.0],
    ["TopMetal1", 66.78, 150.0], ["TopMetal1", 142.38, 150.0], ["TopMetal1", 217.98, 150.0], ["TopMetal1", 293.58, 150.0], ["TopMetal1", 369.18, 150.0], ["TopMetal1", 444.78, 150.0], ["TopMetal1", 520.38, 150.0], ["TopMetal1", 595.98, 150.0], ["TopMetal1", 671.58, 150.0], ["TopMetal1", 747.18, 150.0], ["TopMetal1", 822.78, 150.0], ["TopMetal1", 898.38, 150.0], ["TopMetal1", 973.98, 150.0], ["TopMetal1", 1049.58, 150.0], ["TopMetal1", 1125.18, 150.0], ["TopMetal1", 1200.78, 150.0], ["TopMetal1", 1276.38, 150.0], ["TopMetal1", 1351.98, 150.0], ["TopMetal1", 1427.58, 150.0], ["TopMetal1", 1503.18, 150.0], ["TopMetal1", 1578.78, 150.0], ["TopMetal1", 1654.38, 150.0], ["TopMetal1", 1729.98, 150.0], ["TopMetal1", 1805.58, 150.0], ["TopMetal1", 1881.18, 150.0], ["TopMetal1", 1956.78, 150.0], ["TopMetal1", 2032.38, 150.0], ["TopMetal1", 2107.98, 150.0], ["TopMetal1", 2183.58, 150.0], ["TopMetal1", 2259.18, 150.0], ["TopMetal1", 2334.78, 150.0], ["TopMetal1", 2410.38, 150.0], ["TopMetal1", 2485.98, 150.0], ["TopMetal1", 2561.58, 150.0], ["TopMetal1", 2637.18, 150.0], ["TopMetal1", 2712.78, 150.0],
    ["TopMetal1", 66.78, 250.0], ["TopMetal1", 142.38, 250.0], ["TopMetal1", 217.98, 250.0], ["TopMetal1", 293.58, 250.0], ["TopMetal1", 369.18, 250.0], ["TopMetal1", 444.78, 250.0], ["TopMetal1", 520.38, 250.0], ["TopMetal1", 595.98, 250.0], ["TopMetal1", 671.58, 250.0], ["TopMetal1", 747.18, 250.0], ["TopMetal1", 822.78, 250.0], ["TopMetal1", 898.38, 250.0], ["TopMetal1", 973.98, 250.0], ["TopMetal1", 1049.58, 250.0], ["TopMetal1", 1125.18, 250.0], ["TopMetal1", 1200.78, 250.0], ["TopMetal1", 1276.38, 250.0], ["TopMetal1", 1351.98, 250.0], ["TopMetal1", 1427.58, 250.0], ["TopMetal1", 1503.18, 250.0], ["TopMetal1", 1578.78, 250.0], ["TopMetal1", 1654.38, 250.0], ["TopMetal1", 1729.98, 250.0], ["TopMetal1", 1805.58, 250.0], ["TopMetal1", 1881.18, 250.0], ["TopMetal1", 1956.78, 250.0], ["TopMetal1", 2032.38, 250.0], ["TopMetal1", 2107.98, 250.0], ["TopMetal1", 2183.58, 250.0], ["TopMetal1", 2259.18, 250.0], ["TopMetal1", 2334.78, 250.0], ["TopMetal1", 2410.38, 250.0], ["TopMetal1", 2485.98, 250.0], ["TopMetal1", 2561.58, 250.0], ["TopMetal1", 2637.18, 250.0], ["TopMetal1", 2712.78, 250.0],
    ["TopMetal1", 66.78, 350.0], ["TopMetal1", 142.38, 350.0], ["TopMetal1", 217.98, 350.0], ["TopMetal1", 293.58, 350.0], ["TopMetal1", 369.18, 350.0], ["TopMetal1", 444.78, 350.0], ["TopMetal1", 520.38, 350.0], ["TopMetal1", 595.98, 350.0], ["TopMetal1", 671.58, 350.0], ["TopMetal1", 747.18, 350.0], ["TopMetal1", 822.78, 350.0], ["TopMetal1", 898.38, 350.0], ["TopMetal1", 973.98, 350.0], ["TopMetal1", 1049.58, 350.0], ["TopMetal1", 1125.18, 350.0], ["TopMetal1", 1200.78, 350.0], ["TopMetal1", 1276.38, 350.0], ["TopMetal1", 1351.98, 350.0], ["TopMetal1", 1427.58, 350.0], ["TopMetal1", 1503.18, 350.0], ["TopMetal1", 1578.78, 350.0], ["TopMetal1", 1654.38, 350.0], ["TopMetal1", 1729.98, 350.0], ["TopMetal1", 1805.58, 350.0], ["TopMetal1", 1881.18, 350.0], ["TopMetal1", 1956.78, 350.0], ["TopMetal1", 2032.38, 350.0], ["TopMetal1", 2107.98, 350.0], ["TopMetal1", 2183.58, 350.0], ["TopMetal1", 2259.18, 350.0], ["TopMetal1", 2334.78, 350.0], ["TopMetal1", 2410.38, 350.0], ["TopMetal1", 2485.98, 350.0], ["TopMetal1", 2561.58, 350.0], ["TopMetal1", 2637.18, 350.0], ["TopMetal1", 2712.78, 350.0],
    ["TopMetal1", 66.78, 450.0], ["TopMetal1", 142.38, 450.0], ["TopMetal1", 217.98, 450.0], ["TopMetal1", 293.58, 450.0], ["TopMetal1", 369.18, 450.0], ["TopMetal1", 444.78, 450.0], ["TopMetal1", 520.38, 450.0], ["TopMetal1", 595.98, 450.0], ["TopMetal1", 671.58, 450.0], ["TopMetal1", 747.18, 450.0], ["TopMetal1", 822.78, 450.0], ["TopMetal1", 898.38, 450.0], ["TopMetal1", 973.98, 450.0], ["TopMetal1", 1049.58, 450.0], ["TopMetal1", 1125.18, 450.0], ["TopMetal1", 1200.78, 450.0], ["TopMetal1", 1276.38, 450.0], ["TopMetal1", 1351.98, 450.0], ["TopMetal1", 1427.58, 450.0], ["TopMetal1", 1503.18, 450.0], ["TopMetal1", 1578.78, 450.0], ["TopMetal1", 1654.38, 450.0], ["TopMetal1", 1729.98, 450.0], ["TopMetal1", 1805.58, 450.0], ["TopMetal1", 1881.18, 450.0], ["TopMetal1", 1956.78, 450.0], ["TopMetal1", 2032.38, 450.0], ["TopMetal1", 2107.98, 450.0], ["TopMetal1", 2183.58, 450.0], ["TopMetal1", 2259.18, 450.0], ["TopMetal1", 2334.78, 450.0], ["TopMetal1", 2410.38, 450.0], ["TopMetal1", 2485.98, 450.0], ["TopMetal1", 2561.58, 450.0], ["TopMetal1", 2637.18, 450.0], ["TopMetal1", 2712.78, 450.0],
    ["TopMetal1", 66.78, 550.0], ["TopMetal1", 142.38, 550.0], ["TopMetal1", 217.98, 550.0], ["TopMetal1", 293.58, 550.0], ["TopMetal1", 369.18, 550.0], ["TopMetal1", 444.78, 550.0], ["TopMetal1", 520.38, 550.0], ["TopMetal1", 595.98, 550.0], ["TopMetal1", 671.58, 550.0], ["TopMetal1", 747.18, 550.0], ["TopMetal1", 822.78, 550.0], ["TopMetal1", 898.38, 550.0], ["TopMetal1", 973.98, 550.0], ["TopMetal1", 1049.58, 550.0], ["TopMetal1", 1125.18, 550.0], ["TopMetal1", 1200.78, 550.0], ["TopMetal1", 1276.38, 550.0], ["TopMetal1", 1351.98, 550.0], ["TopMetal1", 1427.58, 550.0], ["TopMetal1", 1503.18, 550.0], ["TopMetal1", 1578.78, 550.0], ["TopMetal1", 1654.38, 550.0], ["TopMetal1", 1729.98, 550.0], ["TopMetal1", 1805.58, 550.0], ["TopMetal1", 1881.18, 550.0], ["TopMetal1", 1956.78, 550.0], ["TopMetal1", 2032.38, 550.0], ["TopMetal1", 2107.98, 550.0], ["TopMetal1", 2183.58, 550.0], ["TopMetal1", 2259.18, 550.0], ["TopMetal1", 2334.78, 550.0], ["TopMetal1", 2410.38, 550.0], ["TopMetal1", 2485.98, 550.0], ["TopMetal1", 2561.58, 550.0], ["TopMetal1", 2637.18, 550.0], ["TopMetal1", 2712.78, 550.0],
    ["TopMetal1", 66.78, 650.0], ["TopMetal1", 142.38, 650.0], ["TopMetal1", 217.98, 650.0], ["TopMetal1", 293.58, 650.0], ["TopMetal1", 369.18, 650.0], ["TopMetal1", 444.78, 650.0], ["TopMetal1", 520.38, 650.0], ["TopMetal1", 595.98, 650.0], ["TopMetal1", 671.58, 650.0], ["TopMetal1", 747.18, 650.0], ["TopMetal1", 822.78, 650.0], ["TopMetal1", 898.38, 650.0], ["TopMetal1", 973.98, 650.0], ["TopMetal1", 1049.58, 650.0], ["TopMetal1", 1125.18, 650.0], ["TopMetal1", 1200.78, 650.0], ["TopMetal1", 1276.38, 650.0], ["TopMetal1", 1351.98, 650.0], ["TopMetal1", 1427.58, 650.0], ["TopMetal1", 1503.18, 650.0], ["TopMetal1", 1578.78, 650.0], ["TopMetal1", 1654.38, 650.0], ["TopMetal1", 1729.98, 650.0], ["TopMetal1", 1805.58, 650.0], ["TopMetal1", 1881.18, 650.0], ["TopMetal1", 1956.78, 650.0], ["TopMetal1", 2032.38, 650.0], ["TopMetal1", 2107.98, 650.0], ["TopMetal1", 2183.58, 650.0], ["TopMetal1", 2259.18, 650.0], ["TopMetal1", 2334.78, 650.0], ["TopMetal1", 2410.38, 650.0], ["TopMetal1", 2485.98, 650.0], ["TopMetal1", 2561.58, 650.0], ["TopMetal1", 2637.18, 650.0], ["TopMetal1", 2712.78, 650.0],
    ["TopMetal1", 66.78, 750.0], ["TopMetal1", 142.38, 750.0], ["TopMetal1", 217.98, 750.0], ["TopMetal1", 293.58, 750.0], ["TopMetal1", 369.18, 750.0], ["TopMetal1", 444.78, 750.0], ["TopMetal1", 520.38, 750.0], ["TopMetal1", 595.98, 750.0], ["TopMetal1", 671.58, 750.0], ["TopMetal1", 747.18, 750.0], ["TopMetal1", 822.78, 750.0], ["TopMetal1", 898.38, 750.0], ["TopMetal1", 973.98, 750.0], ["TopMetal1", 1049.58, 750.0], ["TopMetal1", 1125.18, 750.0], ["TopMetal1", 1200.78, 750.0], ["TopMetal1", 1276.38, 750.0], ["TopMetal1", 1351.98, 750.0], ["TopMetal1", 1427.58, 750.0], ["TopMetal1", 1503.18, 750.0], ["TopMetal1", 1578.78, 750.0], ["TopMetal1", 1654.38, 750.0], ["TopMetal1", 1729.98, 750.0], ["TopMetal1", 1805.58, 750.0], ["TopMetal1", 1881.18, 750.0], ["TopMetal1", 1956.78, 750.0], ["TopMetal1", 2032.38, 750.0], ["TopMetal1", 2107.98, 750.0], ["TopMetal1", 2183.58, 750.0], ["TopMetal1", 2259.18, 750.0], ["TopMetal1", 2334.78, 750.0], ["TopMetal1", 2410.38, 750.0], ["TopMetal1", 2485.98, 750.0], ["TopMetal1", 2561.58, 750.0], ["TopMetal1", 2637.18, 750.0], ["TopMetal1", 2712.78, 750.0],
    ["TopMetal1", 66.78, 850.0], ["TopMetal1", 142.38, 850.0], ["TopMetal1", 217.98, 850.0], ["TopMetal1", 293.58, 850.0], ["TopMetal1", 369.18, 850.0], ["TopMetal1", 444.78, 850.0], ["TopMetal1", 520.38, 850.0], ["TopMetal1", 595.98, 850.0], ["TopMetal1", 671.58, 850.0], ["TopMetal1", 747.18, 850.0], ["TopMetal1", 822.78, 850.0], ["TopMetal1", 898.38, 850.0], ["TopMetal1", 973.98, 850.0], ["TopMetal1", 1049.58, 850.0], ["TopMetal1", 1125.18, 850.0], ["TopMetal1", 1200.78, 850.0], ["TopMetal1", 1276.38, 850.0], ["TopMetal1", 1351.98, 850.0], ["TopMetal1", 1427.58, 850.0], ["TopMetal1", 1503.18, 850.0], ["TopMetal1", 1578.78, 850.0], ["TopMetal1", 1654.38, 850.0], ["TopMetal1", 1729.98, 850.0], ["TopMetal1", 1805.58, 850.0], ["TopMetal1", 1881.18, 850.0], ["TopMetal1", 1956.78, 850.0], ["TopMetal1", 2032.38, 850.0], ["TopMetal1", 2107.98, 850.0], ["TopMetal1", 2183.58, 850.0], ["TopMetal1", 2259.18, 850.0], ["TopMetal1", 2334.78, 850.0], ["TopMetal1", 2410.38, 850.0], ["TopMetal1", 2485.98, 850.0], ["TopMetal1", 2561.58, 850.0], ["TopMetal1", 2637.18, 850.0], ["TopMetal1", 2712.78, 850.0],
    ["TopMetal1", 66.78, 950.0], ["TopMetal1", 142.38, 950.0], ["TopMetal1", 217.98, 950.0], ["TopMetal1", 293.58, 950.0], ["TopMetal1", 369.18, 950.0], ["TopMetal1", 444.78, 950.0], ["TopMetal1", 520.38, 950.0], ["TopMetal1", 595.98, 950.0], ["TopMetal1", 671.58, 950.0], ["TopMetal1", 747.18, 950.0], ["TopMetal1", 822.78, 950.0], ["TopMetal1", 898.38, 950.0], ["TopMetal1", 973.98, 950.0], ["TopMetal1", 1049.58, 950.0], ["TopMetal1", 1125.18, 950.0], ["TopMetal1", 1200.78, 950.0], ["TopMetal1", 1276.38, 950.0], ["TopMetal1", 1351.98, 950.0], ["TopMetal1", 1427.58, 950.0], ["TopMetal1", 1503.18, 950.0], ["TopMetal1", 1578.78, 950.0], ["TopMetal1", 1654.38, 950.0], ["TopMetal1", 1729.98, 950.0], ["TopMetal1", 1805.58, 950.0], ["TopMetal1", 1881.18, 950.0], ["TopMetal1", 1956.78, 950.0], ["TopMetal1", 2032.38, 950.0], ["TopMetal1", 2107.98, 950.0], ["TopMetal1", 2183.58, 950.0], ["TopMetal1", 2259.18, 950.0], ["TopMetal1", 2334.78, 950.0], ["TopMetal1", 2410.38, 950.0], ["TopMetal1", 2485.98, 950.0], ["TopMetal1", 2561.58, 950.0], ["TopMetal1", 2637.18, 950.0], ["TopMetal1", 2712.78, 950.0],
    ["TopMetal1", 66.78, 1050.0], ["TopMetal1", 142.38, 1050.0], ["TopMetal1", 217.98, 1050.0], ["TopMetal1", 293.58, 1050.0], ["TopMetal1", 369.18, 1050.0], ["TopMetal1", 444.78, 1050.0], ["TopMetal1", 520.38, 1050.0], ["TopMetal1", 595.98, 1050.0], ["TopMetal1", 671.58, 1050.0], ["TopMetal1", 747.18, 1050.0], ["TopMetal1", 822.78, 1050.0], ["TopMetal1", 898.38, 1050.0], ["TopMetal1", 973.98, 1050.0], ["TopMetal1", 1049.58, 1050.0], ["TopMetal1", 1125.18, 1050.0], ["TopMetal1", 1200.78, 1050.0], ["TopMetal1", 1276.38, 1050.0], ["TopMetal1", 1351.98, 1050.0], ["TopMetal1", 1427.58, 1050.0], ["TopMetal1", 1503.18, 1050.0], ["TopMetal1", 1578.78, 1050.0], ["TopMetal1", 1654.38, 1050.0], ["TopMetal1", 1729.98, 1050.0], ["TopMetal1", 1805.58, 1050.0], ["TopMetal1", 1881.18, 1050.0], ["TopMetal1", 1956.78, 1050.0], ["TopMetal1", 2032.38, 1050.0], ["TopMetal1", 2107.98, 1050.0], ["TopMetal1", 2183.58, 1050.0], ["TopMetal1", 2259.18, 1050.0], ["TopMetal1", 2334.78, 1050.0], ["TopMetal1", 2410.38, 1050.0], ["TopMetal1", 2485.98, 1050.0], ["TopMetal1", 2561.58, 1050.0], ["TopMetal1", 2637.18, 1050.0], ["TopMetal1", 2712.78, 1050.0],
    ["TopMetal1", 66.78, 1150.0], ["TopMetal1", 142.38, 1150.0], ["TopMetal1", 217.98, 1150.0], ["TopMetal1", 293.58, 1150.0], ["TopMetal1", 369.18, 1150.0], ["TopMetal1", 444.78, 1150.0], ["TopMetal1", 520.38, 1150.0], ["TopMetal1", 595.98, 1150.0], ["TopMetal1", 671.58, 1150.0], ["TopMetal1", 747.18, 1150.0], ["TopMetal1", 822.78, 1150.0], ["TopMetal1", 898.38, 1150.0], ["TopMetal1", 973.98, 1150.0], ["TopMetal1", 1049.58, 1150.0], ["TopMetal1", 1125.18, 1150.0], ["TopMetal1", 1200.78, 1150.0], ["TopMetal1", 1276.38, 1150.0], ["TopMetal1", 1351.98, 1150.0], ["TopMetal1", 1427.58, 1150.0], ["TopMetal1", 1503.18, 1150.0], ["TopMetal1", 1578.78, 1150.0], ["TopMetal1", 1654.38, 1150.0], ["TopMetal1", 1729.98, 1150.0], ["TopMetal1", 1805.58, 1150.0], ["TopMetal1", 1881.18, 1150.0], ["TopMetal1", 1956.78, 1150.0], ["TopMetal1", 2032.38, 1150.0], ["TopMetal1", 2107.98, 1150.0], ["TopMetal1", 2183.58, 1150.0], ["TopMetal1", 2259.18, 1150.0], ["TopMetal1", 2334.78, 1150.0], ["TopMetal1", 2410.38, 1150.0], ["TopMetal1", 2485.98, 1150.0], ["TopMetal1", 2561.58, 1150.0], ["TopMetal1", 2637.18, 1150.0], ["TopMetal1", 2712.78, 1150.0],
    ["TopMetal1", 66.78, 1250.0], ["TopMetal1", 142.38, 1250.0], ["TopMetal1", 217.98, 1250.0], ["TopMetal1", 293.58, 1250.0], ["TopMetal1", 369.18, 1250.0], ["TopMetal1", 444.78, 1250.0], ["TopMetal1", 520.38, 1250.0], ["TopMetal1", 595.98, 1250.0], ["TopMetal1", 671.58, 1250.0], ["TopMetal1", 747.18, 1250.0], ["TopMetal1", 822.78, 1250.0], ["TopMetal1", 898.38, 1250.0], ["TopMetal1", 973.98, 1250.0], ["TopMetal1", 1049.58, 1250.0], ["TopMetal1", 1125.18, 1250.0], ["TopMetal1", 1200.78, 1250.0], ["TopMetal1", 1276.38, 1250.0], ["TopMetal1", 1351.98, 1250.0], ["TopMetal1", 1427.58, 1250.0], ["TopMetal1", 1503.18, 1250.0], ["TopMetal1", 1578.78, 1250.0], ["TopMetal1", 1654.38, 1250.0], ["TopMetal1", 1729.98, 1250.0], ["TopMetal1", 1805.58, 1250.0], ["TopMetal1", 1881.18, 1250.0], ["TopMetal1", 1956.78, 1250.0], ["TopMetal1", 2032.38, 1250.0], ["TopMetal1", 2107.98, 1250.0], ["TopMetal1", 2183.58, 1250.0], ["TopMetal1", 2259.18, 1250.0], ["TopMetal1", 2334.78, 1250.0], ["TopMetal1", 2410.38, 1250.0], ["TopMetal1", 2485.98, 1250.0], ["TopMetal1", 2561.58, 1250.0], ["TopMetal1", 2637.18, 1250.0], ["TopMetal1", 2712.78, 1250.0],
    ["TopMetal1", 66.78, 1350.0], ["TopMetal1", 142.38, 1350.0], ["TopMetal1", 217.98, 1350.0], ["TopMetal1", 293.58, 1350.0], ["TopMetal1", 369.18, 1350.0], ["TopMetal1", 444.78, 1350.0], ["TopMetal1", 520.38, 1350.0], ["TopMetal1", 595.98, 1350.0], ["TopMetal1", 671.58, 1350.0], ["TopMetal1", 747.18, 1350.0], ["TopMetal1", 822.78, 1350.0], ["TopMetal1", 898.38, 1350.0], ["TopMetal1", 973.98, 1350.0], ["TopMetal1", 1049.58, 1350.0], ["TopMetal1", 1125.18, 1350.0], ["TopMetal1", 1200.78, 1350.0], ["TopMetal1", 1276.38, 1350.0], ["TopMetal1", 1351.98, 1350.0], ["TopMetal1", 1427.58, 1350.0], ["TopMetal1", 1503.18, 1350.0], ["TopMetal1", 1578.78, 1350.0], ["TopMetal1", 1654.38, 1350.0], ["TopMetal1", 1729.98, 1350.0], ["TopMetal1", 1805.58, 1350.0], ["TopMetal1", 1881.18, 1350.0], ["TopMetal1", 1956.78, 1350.0], ["TopMetal1", 2032.38, 1350.0], ["TopMetal1", 2107.98, 1350.0], ["TopMetal1", 2183.58, 1350.0], ["TopMetal1", 2259.18, 1350.0], ["TopMetal1", 2334.78, 1350.0], ["TopMetal1", 2410.38, 1350.0], ["TopMetal1", 2485.98, 1350.0], ["TopMetal1", 2561.58, 1350.0], ["TopMetal1", 2637.18, 1350.0], ["TopMetal1", 2712.78, 1350.0],
    ["TopMetal1", 66.78, 1450.0], ["TopMetal1", 142.38, 1450.0], ["TopMetal1", 217.98, 1450.0], ["TopMetal1", 293.58, 1450.0], ["TopMetal1", 369.18, 1450.0], ["TopMetal1", 444.78, 1450.0], ["TopMetal1", 520.38, 1450.0], ["TopMetal1", 595.98, 1450.0], ["TopMetal1", 671.58, 1450.0], ["TopMetal1", 747.18, 1450.0], ["TopMetal1", 822.78, 1450.0], ["TopMetal1", 898.38, 1450.0], ["TopMetal1", 973.98, 1450.0], ["TopMetal1", 1049.58, 1450.0], ["TopMetal1", 1125.18, 1450.0], ["TopMetal1", 1200.78, 1450.0], ["TopMetal1", 1276.38, 1450.0], ["TopMetal1", 1351.98, 1450.0], ["TopMetal1", 1427.58, 1450.0], ["TopMetal1", 1503.18, 1450.0], ["TopMetal1", 1578.78, 1450.0], ["TopMetal1", 1654.38, 1450.0], ["TopMetal1", 1729.98, 1450.0], ["TopMetal1", 1805.58, 1450.0], ["TopMetal1", 1881.18, 1450.0], ["TopMetal1", 1956.78, 1450.0], ["TopMetal1", 2032.38, 1450.0], ["TopMetal1", 2107.98, 1450.0], ["TopMetal1", 2183.58, 1450.0], ["TopMetal1", 2259.18, 1450.0], ["TopMetal1", 2334.78, 1450.0], ["TopMetal1", 2410.38, 1450.0], ["TopMetal1", 2485.98, 1450.0], ["TopMetal1", 2561.58, 1450.0], ["TopMetal1", 2637.18, 1450.0], ["TopMetal1", 2712.78, 1450.0],
    ["TopMetal1", 66.78, 1550.0], ["TopMetal1", 142.38, 1550.0], ["TopMetal1", 217.98, 1550.0], ["TopMetal1", 293.58, 1550.0], ["TopMetal1", 369.18, 1550.0], ["TopMetal1", 444.78, 1550.0], ["TopMetal1", 520.38, 1550.0], ["TopMetal1", 595.98, 1550.0], ["TopMetal1", 671.58, 1550.0], ["TopMetal1", 747.18, 1550.0], ["TopMetal1", 822.78, 1550.0], ["TopMetal1", 898.38, 1550.0], ["TopMetal1", 973.98, 1550.0], ["TopMetal1", 1049.58, 1550.0], ["TopMetal1", 1125.18, 1550.0], ["TopMetal1", 1200.78, 1550.0], ["TopMetal1", 1276.38, 1550.0], ["TopMetal1", 1351.98, 1550.0], ["TopMetal1", 1427.58, 1550.0], ["TopMetal1", 1503.18, 1550.0], ["TopMetal1", 1578.78, 1550.0], ["TopMetal1", 1654.38, 1550.0], ["TopMetal1", 1729.98, 1550.0], ["TopMetal1", 1805.58, 1550.0], ["TopMetal1", 1881.18, 1550.0], ["TopMetal1", 1956.78, 1550.0], ["TopMetal1", 2032.38, 1550.0], ["TopMetal1", 2107.98, 1550.0], ["TopMetal1", 2183.58, 1550.0], ["TopMetal1", 2259.18, 1550.0], ["TopMetal1", 2334.78, 1550.0], ["TopMetal1", 2410.38, 1550.0], ["TopMetal1", 2485.98, 1550.0], ["TopMetal1", 2561.58, 1550.0], ["TopMetal1", 2637.18, 1550.0], ["TopMetal1", 2712.78, 1550.0],
    ["TopMetal1", 66.78, 1650.0], ["TopMetal1", 142.38, 1650.0], ["TopMetal1", 217.98, 1650.0], ["TopMetal1", 293.58, 1650.0], ["TopMetal1", 369.18, 1650.0], ["TopMetal1", 444.78, 1650.0], ["TopMetal1", 520.38, 1650.0], ["TopMetal1", 595.98, 1650.0], ["TopMetal1", 671.58, 1650.0], ["TopMetal1", 747.18, 1650.0], ["TopMetal1", 822.78, 1650.0], ["TopMetal1", 898.38, 1650.0], ["TopMetal1", 973.98, 1650.0], ["TopMetal1", 1049.58, 1650.0], ["TopMetal1", 1125.18, 1650.0], ["TopMetal1", 1200.78, 1650.0], ["TopMetal1", 1276.38, 1650.0], ["TopMetal1", 1351.98, 1650.0], ["TopMetal1", 1427.58, 1650.0], ["TopMetal1", 1503.18, 1650.0], ["TopMetal1", 1578.78, 1650.0], ["TopMetal1", 1654.38, 1650.0], ["TopMetal1", 1729.98, 1650.0], ["TopMetal1", 1805.58, 1650.0], ["TopMetal1", 1881.18, 1650.0], ["TopMetal1", 1956.78, 1650.0], ["TopMetal1", 2032.38, 1650.0], ["TopMetal1", 2107.98, 1650.0], ["TopMetal1", 2183.58, 1650.0], ["TopMetal1", 2259.18, 1650.0], ["TopMetal1", 2334.78, 1650.0], ["TopMetal1", 2410.38, 1650.0], ["TopMetal1", 2485.98, 1650.0], ["TopMetal1", 2561.58, 1650.0], ["TopMetal1", 2637.18, 1650.0], ["TopMetal1", 2712.78, 1650.0],
]
sources.VSS = [
    ["TopMetal1", 28.98, 100.0], ["TopMetal1", 104.58, 100.0], ["TopMetal1", 180.18, 100.0], ["TopMetal1", 255.78, 100.0], ["TopMetal1", 331.38, 100.0], ["TopMetal1", 406.98, 100.0], ["TopMetal1", 482.58, 100.0], ["TopMetal1", 558.18, 100.0], ["TopMetal1", 633.78, 100.0], ["TopMetal1", 709.38, 100.0], ["TopMetal1", 784.98, 100.0], ["TopMetal1", 860.58, 100.0], ["TopMetal1", 936.18, 100.0], ["TopMetal1", 1011.78, 100.0], ["TopMetal1", 1087.38, 100.0], ["TopMetal1", 1162.98, 100.0], ["TopMetal1", 1238.58, 100.0], ["TopMetal1", 1314.18, 100.0], ["TopMetal1", 1389.78, 100.0], ["TopMetal1", 1465.38, 100.0], ["TopMetal1", 1540.98, 100.0], ["TopMetal1", 1616.58, 100.0], ["TopMetal1", 1692.18, 100.0], ["TopMetal1", 1767.78, 100.0], ["TopMetal1", 1843.38, 100.0], ["TopMetal1", 1918.98, 100.0], ["TopMetal1", 1994.58, 100.0], ["TopMetal1", 2070.18, 100.0], ["TopMetal1", 2145.78, 100.0], ["TopMetal1", 2221.38, 100.0], ["TopMetal1", 2296.98, 100.0], ["TopMetal1", 2372.58, 100.0], ["TopMetal1", 2448.18, 100.0], ["TopMetal1", 2523.78, 100.0], ["TopMetal1", 2599.38, 100.0], ["TopMetal1", 2674.98, 100.0], ["TopMetal1", 2750.58, 100.0],
    ["TopMetal1", 28.98, 200.0], ["TopMetal1", 104.58, 200.0], ["TopMetal1", 180.18, 200.0], ["TopMetal1", 255.78, 200.0], ["TopMetal1", 331.38, 200.0], ["TopMetal1", 406.98, 200.0], ["TopMetal1", 482.58, 200.0], ["TopMetal1", 558.18, 200.0], ["TopMetal1", 633.78, 200.0], ["TopMetal1", 709.38, 200.0], ["TopMetal1", 784.98, 200.0], ["TopMetal1", 860.58, 200.0], ["TopMetal1", 936.18, 200.0], ["TopMetal1", 1011.78, 200.0], ["TopMetal1", 1087.38, 200.0], ["TopMetal1", 1162.98, 200.0], ["TopMetal1", 1238.58, 200.0], ["TopMetal1", 1314.18, 200.0], ["TopMetal1", 1389.78, 200.0], ["TopMetal1", 1465.38, 200.0], ["TopMetal1", 1540.98, 200.0], ["TopMetal1", 1616.58, 200.0], ["TopMetal1", 1692.18, 200.0], ["TopMetal1", 1767.78, 200.0], ["TopMetal1", 1843.38, 200.0], ["TopMetal1", 1918.98, 200.0], ["TopMetal1", 1994.58, 200.0], ["TopMetal1", 2070.18, 200.0], ["TopMetal1", 2145.78, 200.0], ["TopMetal1", 2221.38, 200.0], ["TopMetal1", 2296.98, 200.0], ["TopMetal1", 2372.58, 200.0], ["TopMetal1", 2448.18, 200.0], ["TopMetal1", 2523.78, 200.0], ["TopMetal1", 2599.38, 200.0], ["TopMetal1", 2674.98, 200.0], ["TopMetal1", 2750.58, 200.0],
    ["TopMetal1", 28.98, 300.0], ["TopMetal1", 104.58, 300.0], ["TopMetal1", 180.18, 300.0], ["TopMetal1", 255.78, 300.0], ["TopMetal1", 331.38, 300.0], ["TopMetal1", 406.98, 300.0], ["TopMetal1", 482.58, 300.0], ["TopMetal1", 558.18, 300.0], ["TopMetal1", 633.78, 300.0], ["TopMetal1", 709.38, 300.0], ["TopMetal1", 784.98, 300.0], ["TopMetal1", 860.58, 300.0], ["TopMetal1", 936.18, 300.0], ["TopMetal1", 1011.78, 300.0], ["TopMetal1", 1087.38, 300.0], ["TopMetal1", 1162.98, 300.0], ["TopMetal1", 1238.58, 300.0], ["TopMetal1", 1314.18, 300.0], ["TopMetal1", 1389.78, 300.0], ["TopMetal1", 1465.38, 300.0], ["TopMetal1", 1540.98, 300.0], ["TopMetal1", 1616.58, 300.0], ["TopMetal1", 1692.18, 300.0], ["TopMetal1", 1767.78, 300.0], ["TopMetal1", 1843.38, 300.0], ["TopMetal1", 1918.98, 300.0], ["TopMetal1", 1994.58, 300.0], ["TopMetal1", 2070.18, 300.0], ["TopMetal1", 2145.78, 300.0], ["TopMetal1", 2221.38, 300.0], ["TopMetal1", 2296.98, 300.0], ["TopMetal1", 2372.58, 300.0], ["TopMetal1", 2448.18, 300.0], ["TopMetal1", 2523.78, 300.0], ["TopMetal1", 2599.38, 300.0], ["TopMetal1", 2674.98, 300.0], ["TopMetal1", 2750.58, 300.0],
    ["TopMetal1", 28.98, 400.0], ["TopMetal1", 104.58, 400.0], ["TopMetal1", 180.18, 400.0], ["TopMetal1", 255.78, 400.0], ["TopMetal1", 331.38, 400.0], ["TopMetal1", 406.98, 400.0], ["TopMetal1", 482.58, 400.0], ["TopMetal1", 558.18, 400.0], ["TopMetal1", 633.78, 400.0], ["TopMetal1", 709.38, 400.0], ["TopMetal1", 784.98, 400.0], ["TopMetal1", 860.58, 400.0], ["TopMetal1", 936.18, 400.0], ["TopMetal1", 1011.78, 400.0], ["TopMetal1", 1087.38, 400.0], ["TopMetal1", 1162.98, 400.0], ["TopMetal1", 1238.58, 400.0], ["TopMetal1", 1314.18, 400.0], ["TopMetal1", 1389.78, 400.0], ["TopMetal1", 1465.38, 400.0], ["TopMetal1", 1540.98, 400.0], ["TopMetal1", 1616.58, 400.0], ["TopMetal1", 1692.18, 400.0], ["TopMetal1", 1767.78, 400.0], ["TopMetal1", 1843.38, 400.0], ["TopMetal1", 1918.98, 400.0], ["TopMetal1", 1994.58, 400.0], ["TopMetal1", 2070.18, 400.0], ["TopMetal1", 2145.78, 400.0], ["TopMetal1", 2221.38, 400.0], ["TopMetal1", 2296.98, 400.0], ["TopMetal1", 2372.58, 400.0], ["TopMetal1", 2448.18, 400.0], ["TopMetal1", 2523.78, 400.0], ["TopMetal1", 2599.38, 400.0], ["TopMetal1", 2674.98, 400.0], ["TopMetal1", 2750.58, 400.0],
    ["TopMetal1", 28.98, 500.0], ["TopMetal1", 104.58, 500.0], ["TopMetal1", 180.18, 500.0], ["TopMetal1", 255.78, 500.0], ["TopMetal1", 331.38, 500.0], ["TopMetal1", 406.98, 500.0], ["TopMetal1", 482.58, 500.0], ["TopMetal1", 558.18, 500.0], ["TopMetal1", 633.78, 500.0], ["TopMetal1", 709.38, 500.0], ["TopMetal1", 784.98, 500.0], ["TopMetal1", 860.58, 500.0], ["TopMetal1", 936.18, 500.0], ["TopMetal1", 1011.78, 500.0], ["TopMetal1", 1087.38, 500.0], ["TopMetal1", 1162.98, 500.0], ["TopMetal1", 1238.58, 500.0], ["TopMetal1", 1314.18, 500.0], ["TopMetal1", 1389.78, 500.0], ["TopMetal1", 1465.38, 500.0], ["TopMetal1", 1540.98, 500.0], ["TopMetal1", 1616.58, 500.0], ["TopMetal1", 1692.18, 500.0], ["TopMetal1", 1767.78, 500.0], ["TopMetal1", 1843.38, 500.0], ["TopMetal1", 1918.98, 500.0], ["TopMetal1", 1994.58, 500.0], ["TopMetal1", 2070.18, 500.0], ["TopMetal1", 2145.78, 500.0], ["TopMetal1", 2221.38, 500.0], ["TopMetal1", 2296.98, 500.0], ["TopMetal1", 2372.58, 500.0], ["TopMetal1", 2448.18, 500.0], ["TopMetal1", 2523.78, 500.0], ["TopMetal1", 2599.38, 500.0], ["TopMetal1", 2674.98, 500.0], ["TopMetal1", 2750.58, 500.0],
    ["TopMetal1", 28.98, 600.0], ["TopMetal1", 104.58, 600.0], ["TopMetal1", 180.18, 600.0], ["TopMetal1", 255.78, 600.0], ["TopMetal1", 331.38, 600.0], ["TopMetal1", 406.98, 600.0], ["TopMetal1", 482.58, 600.0], ["TopMetal1", 558.18, 600.0], ["TopMetal1", 633.78, 600.0], ["TopMetal1", 709.38, 600.0], ["TopMetal1", 784.98, 600.0], ["TopMetal1", 860.58, 600.0], ["TopMetal1", 936.18, 600.0], ["TopMetal1", 1011.78, 600.0], ["TopMetal1", 1087.38, 600.0], ["TopMetal1", 1162.98, 600.0], ["TopMetal1", 1238.58, 600.0], ["TopMetal1", 1314.18, 600.0], ["TopMetal1", 1389.78, 600.0], ["TopMetal1", 1465.38, 600.0], ["TopMetal1", 1540.98, 600.0], ["TopMetal1", 1616.58, 600.0], ["TopMetal1", 1692.18, 600.0], ["TopMetal1", 1767.78, 600.0], ["TopMetal1", 1843.38, 600.0], ["TopMetal1", 1918.98, 600.0], ["TopMetal1", 1994.58, 600.0], ["TopMetal1", 2070.18, 600.0], ["TopMetal1", 2145.78, 600.0], ["TopMetal1", 2221.38, 600.0], ["TopMetal1", 2296.98, 600.0], ["TopMetal1", 2372.58, 600.0], ["TopMetal1", 2448.18, 600.0], ["TopMetal1", 2523.78, 600.0], ["TopMetal1", 2599.38, 600.0], ["TopMetal1", 2674.98, 600.0], ["TopMetal1", 2750.58, 600.0],
    ["TopMetal1", 28.98, 700.0], ["TopMetal1", 104.58, 700.0], ["TopMetal1", 180.18, 700.0], ["TopMetal1", 255.78, 700.0], ["TopMetal1", 331.38, 700.0], ["TopMetal1", 406.98, 700.0], ["TopMetal1", 482.58, 700.0], ["TopMetal1", 558.18, 700.0], ["TopMetal1", 633.78, 700.0], ["TopMetal1", 709.38, 700.0], ["TopMetal1", 784.98, 700.0], ["TopMetal1", 860.58, 700.0], ["TopMetal1", 936.18, 700.0], ["TopMetal1", 1011.78, 700.0], ["TopMetal1", 1087.38, 700.0], ["TopMetal1", 1162.98, 700.0], ["TopMetal1", 1238.58, 700.0], ["TopMetal1", 1314.18, 700.0], ["TopMetal1", 1389.78, 700.0], ["TopMetal1", 1465.38, 700.0], ["TopMetal1", 1540.98, 700.0], ["TopMetal1", 1616.58, 700.0], ["TopMetal1", 1692.18, 700.0], ["TopMetal1", 1767.78, 700.0], ["TopMetal1", 1843.38, 700.0], ["TopMetal1", 1918.98, 700.0], ["TopMetal1", 1994.58, 700.0], ["TopMetal1", 2070.18, 700.0], ["TopMetal1", 2145.78, 700.0], ["TopMetal1", 2221.38, 700.0], ["TopMetal1", 2296.98, 700.0], ["TopMetal1", 2372.58, 700.0], ["TopMetal1", 2448.18, 700.0], ["TopMetal1", 2523.78, 700.0], ["TopMetal1", 2599.38, 700.0], ["TopMetal1", 2674.98, 700.0], ["TopMetal1", 2750.58, 700.0],
    ["TopMetal1", 28.98, 800.0], ["TopMetal1", 104.58, 800.0], ["TopMetal1", 180.18, 800.0], ["TopMetal1", 255.78, 800.0], ["TopMetal1", 331.38, 800.0], ["TopMetal1", 406.98, 800.0], ["TopMetal1", 482.58, 800.0], ["TopMetal1", 558.18, 800.0], ["TopMetal1", 633.78, 800.0], ["TopMetal1", 709.38, 800.0], ["TopMetal1", 784.98, 800.0], ["TopMetal1", 860.58, 800.0], ["TopMetal1", 936.18, 800.0], ["TopMetal1", 1011.78, 800.0], ["TopMetal1", 1087.38, 800.0], ["TopMetal1", 1162.98, 800.0], ["TopMetal1", 1238.58, 800.0], ["TopMetal1", 1314.18, 800.0], ["TopMetal1", 1389.78, 800.0], ["TopMetal1", 1465.38, 800.0], ["TopMetal1", 1540.98, 800.0], ["TopMetal1", 1616.58, 800.0], ["TopMetal1", 1692.18, 800.0], ["TopMetal1", 1767.78, 800.0], ["TopMetal1", 1843.38, 800.0], ["TopMetal1", 1918.98, 800.0], ["TopMetal1", 1994.58, 800.0], ["TopMetal1", 2070.18, 800.0], ["TopMetal1", 2145.78, 800.0], ["TopMetal1", 2221.38, 800.0], ["TopMetal1", 2296.98, 800.0], ["TopMetal1", 2372.58, 800.0], ["TopMetal1", 2448.18, 800.0], ["TopMetal1", 2523.78, 800.0], ["TopMetal1", 2599.38, 800.0], ["TopMetal1", 2674.98, 800.0], ["TopMetal1", 2750.58, 800.0],
    ["TopMetal1", 28.98, 900.0], ["TopMetal1", 104.58, 900.0], ["TopMetal1", 180.18, 900.0], ["TopMetal1", 255.78, 900.0], ["TopMetal1", 331.38, 900.0], ["TopMetal1", 406.98, 900.0], ["TopMetal1", 482.58, 900.0], ["TopMetal1", 558.18, 900.0], ["TopMetal1", 633.78, 900.0], ["TopMetal1", 709.38, 900.0], ["TopMetal1", 784.98, 900.0], ["TopMetal1", 860.58, 900.0], ["TopMetal1", 936.18, 900.0], ["TopMetal1", 1011.78, 900.0], ["TopMetal1", 1087.38, 900.0], ["TopMetal1", 1162.98, 900.0], ["TopMetal1", 1238.58, 900.0], ["TopMetal1", 1314.18, 900.0], ["TopMetal1", 1389.78, 900.0], ["TopMetal1", 1465.38, 900.0], ["TopMetal1", 1540.98, 900.0], ["TopMetal1", 1616.58, 900.0], ["TopMetal1", 1692.18, 900.0], ["TopMetal1", 1767.78, 900.0], ["TopMetal1", 1843.38, 900.0], ["TopMetal1", 1918.98, 900.0], ["TopMetal1", 1994.58, 900.0], ["TopMetal1", 2070.18, 900.0], ["TopMetal1", 2145.78, 900.0], ["TopMetal1", 2221.38, 900.0], ["TopMetal1", 2296.98, 900.0], ["TopMetal1", 2372.58, 900.0], ["TopMetal1", 2448.18, 900.0], ["TopMetal1", 2523.78, 900.0], ["TopMetal1", 2599.38, 900.0], ["TopMetal1", 2674.98, 900.0], ["TopMetal1", 2750.58, 900.0],
    ["TopMetal1", 28.98, 1000.0], ["TopMetal1", 104.58, 1000.0], ["TopMetal1", 180.18, 1000.0], ["TopMetal1", 255.78, 1000.0], ["TopMetal1", 331.38, 1000.0], ["TopMetal1", 406.98, 1000.0], ["TopMetal1", 482.58, 1000.0], ["TopMetal1", 558.18, 1000.0], ["TopMetal1", 633.78, 1000.0], ["TopMetal1", 709.38, 1000.0], ["TopMetal1", 784.98, 1000.0], ["TopMetal1", 860.58, 1000.0], ["TopMetal1", 936.18, 1000.0], ["TopMetal1", 1011.78, 1000.0], ["TopMetal1", 1087.38, 1000.0], ["TopMetal1", 1162.98, 1000.0], ["TopMetal1", 1238.58, 1000.0], ["TopMetal1", 1314.18, 1000.0], ["TopMetal1", 1389.78, 1000.0], ["TopMetal1", 1465.38, 1000.0], ["TopMetal1", 1540.98, 1000.0], ["TopMetal1", 1616.58, 1000.0], ["TopMetal1", 1692.18, 1000.0], ["TopMetal1", 1767.78, 1000.0], ["TopMetal1", 1843.38, 1000.0], ["TopMetal1", 1918.98, 1000.0], ["TopMetal1", 1994.58, 1000.0], ["TopMetal1", 2070.18, 1000.0], ["TopMetal1", 2145.78, 1000.0], ["TopMetal1", 2221.38, 1000.0], ["TopMetal1", 2296.98, 1000.0], ["TopMetal1", 2372.58, 1000.0], ["TopMetal1", 2448.18, 1000.0], ["TopMetal1", 2523.78, 1000.0], ["TopMetal1", 2599.38, 1000.0], ["TopMetal1", 2674.98, 1000.0], ["TopMetal1", 2750.58, 1000.0],
    ["TopMetal1", 28.98, 1100.0], ["TopMetal1", 104.58, 1100.0], ["TopMetal1", 180.18, 1100.0], ["TopMetal1", 255.78, 1100.0], ["TopMetal1", 331.38, 1100.0], ["TopMetal1", 406.98, 1100.0], ["TopMetal1", 482.58, 1100.0], ["TopMetal1", 558.18, 1100.0], ["TopMetal1", 633.78, 1100.0], ["TopMetal1", 709.38, 1100.0], ["TopMetal1", 784.98, 1100.0], ["TopMetal1", 860.58, 1100.0], ["TopMetal1", 936.18, 1100.0], ["TopMetal1", 1011.78, 1100.0], ["TopMetal1", 1087.38, 1100.0], ["TopMetal1", 1162.98, 1100.0], ["TopMetal1", 1238.58, 1100.0], ["TopMetal1", 1314.18, 1100.0], ["TopMetal1", 1389.78, 1100.0], ["TopMetal1", 1465.38, 1100.0], ["TopMetal1", 1540.98, 1100.0], ["TopMetal1", 1616.58, 1100.0], ["TopMetal1", 1692.18, 1100.0], ["TopMetal1", 1767.78, 1100.0], ["TopMetal1", 1843.38, 1100.0], ["TopMetal1", 1918.98, 1100.0], ["TopMetal1", 1994.58, 1100.0], ["TopMetal1", 2070.18, 1100.0], ["TopMetal1", 2145.78, 1100.0], ["TopMetal1", 2221.38, 1100.0], ["TopMetal1", 2296.98, 1100.0], ["TopMetal1", 2372.58, 1100.0], ["TopMetal1", 2448.18, 1100.0], ["TopMetal1", 2523.78, 1100.0], ["TopMetal1", 2599.38, 1100.0], ["TopMetal1", 2674.98, 1100.0], ["TopMetal1", 2750.58, 1100.0],
    ["TopMetal1", 28.98, 1200.0], ["TopMetal1", 104.58, 1200.0], ["TopMetal1", 180.18, 1200.0], ["TopMetal1", 255.78, 1200.0], ["TopMetal1", 331.38, 1200.0], ["TopMetal1", 406.98, 1200.0], ["TopMetal1", 482.58, 1200.0], ["TopMetal1", 558.18, 1200.0], ["TopMetal1", 633.78, 1200.0], ["TopMetal1", 709.38, 1200.0], ["TopMetal1", 784.98, 1200.0], ["TopMetal1", 860.58, 1200.0], ["TopMetal1", 936.18, 1200.0], ["TopMetal1", 1011.78, 1200.0], ["TopMetal1", 1087.38, 1200.0], ["TopMetal1", 1162.98, 1200.0], ["TopMetal1", 1238.58, 1200.0], ["TopMetal1", 1314.18, 1200.0], ["TopMetal1", 1389.78, 1200.0], ["TopMetal1", 1465.38, 1200.0], ["TopMetal1", 1540.98, 1200.0], ["TopMetal1", 1616.58, 1200.0], ["TopMetal1", 1692.18, 1200.0], ["TopMetal1", 1767.78, 1200.0], ["TopMetal1", 1843.38, 1200.0], ["TopMetal1", 1918.98, 1200.0], ["TopMetal1", 1994.58, 1200.0], ["TopMetal1", 2070.18, 1200.0], ["TopMetal1", 2145.78, 1200.0], ["TopMetal1", 2221.38, 1200.0], ["TopMetal1", 2296.98, 1200.0], ["TopMetal1", 2372.58, 1200.0], ["TopMetal1", 2448.18, 1200.0], ["TopMetal1", 2523.78, 1200.0], ["TopMetal1", 2599.38, 1200.0], ["TopMetal1", 2674.98, 1200.0], ["TopMetal1", 2750.58, 1200.0],
    ["TopMetal1", 28.98, 1300.0], ["TopMetal1", 104.58, 1300.0], ["TopMetal1", 180.18, 1300.0], ["TopMetal1", 255.78, 1300.0], ["TopMetal1", 331.38, 1300.0], ["TopMetal1", 406.98, 1300.0], ["TopMetal1", 482.58, 1300.0], ["TopMetal1", 558.18, 1300.0], ["TopMetal1", 633.78, 1300.0], ["TopMetal1", 709.38, 1300.0], ["TopMetal1", 784.98, 1300.0], ["TopMetal1", 860.58, 1300.0], ["TopMetal1", 936.18, 1300.0], ["TopMetal1", 1011.78, 1300.0], ["TopMetal1", 1087.38, 1300.0], ["TopMetal1", 1162.98, 1300.0], ["TopMetal1", 1238.58, 1300.0], ["TopMetal1", 1314.18, 1300.0], ["TopMetal1", 1389.78, 1300.0], ["TopMetal1", 1465.38, 1300.0], ["TopMetal1", 1540.98, 1300.0], ["TopMetal1", 1616.58, 1300.0], ["TopMetal1", 1692.18, 1300.0], ["TopMetal1", 1767.78, 1300.0], ["TopMetal1", 1843.38, 1300.0], ["TopMetal1", 1918.98, 1300.0], ["TopMetal1", 1994.58, 1300.0], ["TopMetal1", 2070.18, 1300.0], ["TopMetal1", 2145.78, 1300.0], ["TopMetal1", 2221.38, 1300.0], ["TopMetal1", 2296.98, 1300.0], ["TopMetal1", 2372.58, 1300.0], ["TopMetal1", 2448.18, 1300.0], ["TopMetal1", 2523.78, 1300.0], ["TopMetal1", 2599.38, 1300.0], ["TopMetal1", 2674.98, 1300.0], ["TopMetal1", 2750.58, 1300.0],
    ["TopMetal1", 28.98, 1400.0], ["TopMetal1", 104.58, 1400.0], ["TopMetal1", 180.18, 1400.0], ["TopMetal1", 255.78, 1400.0], ["TopMetal1", 331.38, 1400.0], ["TopMetal1", 406.98, 1400.0], ["TopMetal1", 482.58, 1400.0], ["TopMetal1", 558.18, 1400.0], ["TopMetal1", 633.78, 1400.0], ["TopMetal1", 709.38, 1400.0], ["TopMetal1", 784.98, 1400.0], ["TopMetal1", 860.58, 1400.0], ["TopMetal1", 936.18, 1400.0], ["TopMetal1", 1011.78, 1400.0], ["TopMetal1", 1087.38, 1400.0], ["TopMetal1", 1162.98, 1400.0], ["TopMetal1", 1238.58, 1400.0], ["TopMetal1", 1314.18, 1400.0], ["TopMetal1", 1389.78, 1400.0], ["TopMetal1", 1465.38, 1400.0], ["TopMetal1", 1540.98, 1400.0], ["TopMetal1", 1616.58, 1400.0], ["TopMetal1", 1692.18, 1400.0], ["TopMetal1", 1767.78, 1400.0], ["TopMetal1", 1843.38, 1400.0], ["TopMetal1", 1918.98, 1400.0], ["TopMetal1", 1994.58, 1400.0], ["TopMetal1", 2070.18, 1400.0], ["TopMetal1", 2145.78, 1400.0], ["TopMetal1", 2221.38, 1400.0], ["TopMetal1", 2296.98, 1400.0], ["TopMetal1", 2372.58, 1400.0], ["TopMetal1", 2448.18, 1400.0], ["TopMetal1", 2523.78, 1400.0], ["TopMetal1", 2599.38, 1400.0], ["TopMetal1", 2674.98, 1400.0], ["TopMetal1", 2750.58, 1400.0],
    ["TopMetal1", 28.98, 1500.0], ["TopMetal1", 104.58, 1500.0], ["TopMetal1", 180.18, 1500.0], ["TopMetal1", 255.78, 1500.0], ["TopMetal1", 331.38, 1500.0], ["TopMetal1", 406.98, 1500.0], ["TopMetal1", 482.58, 1500.0], ["TopMetal1", 558.18, 1500.0], ["TopMetal1", 633.78, 1500.0], ["TopMetal1", 709.38, 1500.0], ["TopMetal1", 784.98, 1500.0], ["TopMetal1", 860.58, 1500.0], ["TopMetal1", 936.18, 1500.0], ["TopMetal1", 1011.78, 1500.0], ["TopMetal1", 1087.38, 1500.0], ["TopMetal1", 1162.98, 1500.0], ["TopMetal1", 1238.58, 1500.0], ["TopMetal1", 1314.18, 1500.0], ["TopMetal1", 1389.78, 1500.0], ["TopMetal1", 1465.38, 1500.0], ["TopMetal1", 1540.98, 1500.0], ["TopMetal1", 1616.58, 1500.0], ["TopMetal1", 1692.18, 1500.0], ["TopMetal1", 1767.78, 1500.0], ["TopMetal1", 1843.38, 1500.0], ["TopMetal1", 1918.98, 1500.0], ["TopMetal1", 1994.58, 1500.0], ["TopMetal1", 2070.18, 1500.0], ["TopMetal1", 2145.78, 1500.0], ["TopMetal1", 2221.38, 1500.0], ["TopMetal1", 2296.98, 1500.0], ["TopMetal1", 2372.58, 1500.0], ["TopMetal1", 2448.18, 1500.0], ["TopMetal1", 2523.78, 1500.0], ["TopMetal1", 2599.38, 1500.0], ["TopMetal1", 2674.98, 1500.0], ["TopMetal1", 2750.58, 1500.0],
    ["TopMetal1", 28.98, 1600.0], ["TopMetal1", 104.58, 1600.0], ["TopMetal1", 180.18, 1600.0], ["TopMetal1", 255.78, 1600.0], ["TopMetal1", 331.38, 1600.0], ["TopMetal1", 406.98, 1600.0], ["TopMetal1", 482.58, 1600.0], ["TopMetal1", 558.18, 1600.0], ["TopMetal1", 633.78, 1600.0], ["TopMetal1", 709.38, 1600.0], ["TopMetal1", 784.98, 1600.0], ["TopMetal1", 860.58, 1600.0], ["TopMetal1", 936.18, 1600.0], ["TopMetal1", 1011.78, 1600.0], ["TopMetal1", 1087.38, 1600.0], ["TopMetal1", 1162.98, 1600.0], ["TopMetal1", 1238.58, 1600.0], ["TopMetal1", 1314.18, 1600.0], ["TopMetal1", 1389.78, 1600.0], ["TopMetal1", 1465.38, 1600.0], ["TopMetal1", 1540.98, 1600.0], ["TopMetal1", 1616.58, 1600.0], ["TopMetal1", 1692.18, 1600.0], ["TopMetal1", 1767.78, 1600.0], ["TopMetal1", 1843.38, 1600.0], ["TopMetal1", 1918.98, 1600.0], ["TopMetal1", 1994.58, 1600.0], ["TopMetal1", 2070.18, 1600.0], ["TopMetal1", 2145.78, 1600.0], ["TopMetal1", 2221.38, 1600.0], ["TopMetal1", 2296.98, 1600.0], ["TopMetal1", 2372.58, 1600.0], ["TopMetal1", 2448.18, 1600.0], ["TopMetal1", 2523.78, 1600.0], ["TopMetal1", 2599.38, 1600.0], ["TopMetal1", 2674.98, 1600.0], ["TopMetal1", 2750.58, 1600.0],
    ["TopMetal1", 28.98, 1700.0], ["TopMetal1", 104.58, 1700.0], ["TopMetal1", 180.18, 1700.0], ["TopMetal1", 255.78, 1700.0], ["TopMetal1", 331.38, 1700.0], ["TopMetal1", 406.98, 1700.0], ["TopMetal1", 482.58, 1700.0], ["TopMetal1", 558.18, 1700.0], ["TopMetal1", 633.78, 1700.0], ["TopMetal1", 709.38, 1700.0], ["TopMetal1", 784.98, 1700.0], ["TopMetal1", 860.58, 1700.0], ["TopMetal1", 936.18, 1700.0], ["TopMetal1", 1011.78, 1700.0], ["TopMetal1", 1087.38, 1700.0], ["TopMetal1", 1162.98, 1700.0], ["TopMetal1", 1238.58, 1700.0], ["TopMetal1", 1314.18, 1700.0], ["TopMetal1", 1389.78, 1700.0], ["TopMetal1", 1465.38, 1700.0], ["TopMetal1", 1540.98, 1700.0], ["TopMetal1", 1616.58, 1700.0], ["TopMetal1", 1692.18, 1700.0], ["TopMetal1", 1767.78, 1700.0], ["TopMetal1", 1843.38, 1700.0], ["TopMetal1", 1918.98, 1700.0], ["TopMetal1", 1994.58, 1700.0], ["TopMetal1", 2070.18, 1700.0], ["TopMetal1", 2145.78, 1700.0], ["TopMetal1", 2221.38, 1700.0], ["TopMetal1", 2296.98, 1700.0], ["TopMetal1", 2372.58, 1700.0], ["TopMetal1", 2448.18, 1700.0], ["TopMetal1", 2523.78, 1700.0], ["TopMetal1", 2599.38, 1700.0], ["TopMetal1", 2674.98, 1700.0], ["TopMetal1", 2750.58, 1700.0],
]
