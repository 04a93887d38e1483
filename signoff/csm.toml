include = "signoff/csm.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[files]
synth = "build/csm/1_synth.v"
odb = "build/csm/8_final.odb"
gds = "build/csm/8_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into sixteen chains after placement; scan_out is tied low in the RTL until then"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through csm_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test the reset pins drive the logic directly through the test_mode mux, so the tester controls every reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif/request_level_reg", "u_regs/acknowledge_level_reg"]
reason = "four-phase request and acknowledge levels between clk_reg and clk_core, each through a two-flop csm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regif/request_write_reg", "u_regif/request_address_reg*", "u_regif/request_wdata_reg*", "u_regs/acknowledge_rdata_reg*"]
reason = "command and read data are held while their request or acknowledge level crosses, and sampled only once the synchronized level arrives"

[power]
# Bumps on a 50 um grid over the block, VDD and VSS 25 um apart; each bump
# feeds the M9 straps under its 16 um pad (make power-sources).
sources.VDD = [
    ["M9", 27.880, 19.000],
    ["M9", 27.880, 25.000],
    ["M9", 27.880, 31.000],
    ["M9", 27.880, 69.000],
    ["M9", 27.880, 75.000],
    ["M9", 27.880, 81.000],
    ["M9", 27.880, 119.000],
    ["M9", 27.880, 125.000],
    ["M9", 27.880, 131.000],
    ["M9", 81.880, 19.000],
    ["M9", 81.880, 25.000],
    ["M9", 81.880, 31.000],
    ["M9", 71.080, 19.000],
    ["M9", 71.080, 25.000],
    ["M9", 71.080, 31.000],
    ["M9", 81.880, 69.000],
    ["M9", 81.880, 75.000],
    ["M9", 81.880, 81.000],
    ["M9", 71.080, 69.000],
    ["M9", 71.080, 75.000],
    ["M9", 71.080, 81.000],
    ["M9", 81.880, 119.000],
    ["M9", 81.880, 125.000],
    ["M9", 81.880, 131.000],
    ["M9", 71.080, 119.000],
    ["M9", 71.080, 125.000],
    ["M9", 71.080, 131.000],
    ["M9", 125.080, 19.000],
    ["M9", 125.080, 25.000],
    ["M9", 125.080, 31.000],
    ["M9", 125.080, 69.000],
    ["M9", 125.080, 75.000],
    ["M9", 125.080, 81.000],
    ["M9", 125.080, 119.000],
    ["M9", 125.080, 125.000],
    ["M9", 125.080, 131.000],
    ["M9", 179.080, 19.000],
    ["M9", 179.080, 25.000],
    ["M9", 179.080, 31.000],
    ["M9", 168.280, 19.000],
    ["M9", 168.280, 25.000],
    ["M9", 168.280, 31.000],
    ["M9", 179.080, 69.000],
    ["M9", 179.080, 75.000],
    ["M9", 179.080, 81.000],
    ["M9", 168.280, 69.000],
    ["M9", 168.280, 75.000],
    ["M9", 168.280, 81.000],
    ["M9", 179.080, 119.000],
    ["M9", 179.080, 125.000],
    ["M9", 179.080, 131.000],
    ["M9", 168.280, 119.000],
    ["M9", 168.280, 125.000],
    ["M9", 168.280, 131.000],
]
sources.VSS = [
    ["M9", 57.080, 19.000],
    ["M9", 57.080, 25.000],
    ["M9", 57.080, 31.000],
    ["M9", 46.280, 19.000],
    ["M9", 46.280, 25.000],
    ["M9", 46.280, 31.000],
    ["M9", 57.080, 69.000],
    ["M9", 57.080, 75.000],
    ["M9", 57.080, 81.000],
    ["M9", 46.280, 69.000],
    ["M9", 46.280, 75.000],
    ["M9", 46.280, 81.000],
    ["M9", 57.080, 119.000],
    ["M9", 57.080, 125.000],
    ["M9", 57.080, 131.000],
    ["M9", 46.280, 119.000],
    ["M9", 46.280, 125.000],
    ["M9", 46.280, 131.000],
    ["M9", 100.280, 19.000],
    ["M9", 100.280, 25.000],
    ["M9", 100.280, 31.000],
    ["M9", 100.280, 69.000],
    ["M9", 100.280, 75.000],
    ["M9", 100.280, 81.000],
    ["M9", 100.280, 119.000],
    ["M9", 100.280, 125.000],
    ["M9", 100.280, 131.000],
    ["M9", 154.280, 19.000],
    ["M9", 154.280, 25.000],
    ["M9", 154.280, 31.000],
    ["M9", 143.480, 19.000],
    ["M9", 143.480, 25.000],
    ["M9", 143.480, 31.000],
    ["M9", 154.280, 69.000],
    ["M9", 154.280, 75.000],
    ["M9", 154.280, 81.000],
    ["M9", 143.480, 69.000],
    ["M9", 143.480, 75.000],
    ["M9", 143.480, 81.000],
    ["M9", 154.280, 119.000],
    ["M9", 154.280, 125.000],
    ["M9", 154.280, 131.000],
    ["M9", 143.480, 119.000],
    ["M9", 143.480, 125.000],
    ["M9", 143.480, 131.000],
    ["M9", 197.480, 19.000],
    ["M9", 197.480, 25.000],
    ["M9", 197.480, 31.000],
    ["M9", 197.480, 69.000],
    ["M9", 197.480, 75.000],
    ["M9", 197.480, 81.000],
    ["M9", 197.480, 119.000],
    ["M9", 197.480, 125.000],
    ["M9", 197.480, 131.000],
]
