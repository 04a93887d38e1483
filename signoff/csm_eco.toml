include = "signoff/csm.limits.toml"
design = "design.json"

# The ECO revision times clk_core at 909 ps; the shift mode is unchanged.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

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

[vars]
# The ECO's build folder (make's ECO_BUILD); -D build=FOLDER judges another.
build = "build/csm/eco909"

[files]
synth = "$build/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

# Round 0 is the copy of the base's routed final database that the rounds
# start from. Macro placement is held by the ECO's own touch check.
[frozen]
start = "$build/round_0.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "the 1.10 GHz stepping is a timing ECO of the frozen netlist: only sizes, threshold swaps, buffers and moves of logic cells may change"

[[goal]]
figure = "period_ns"
max = 0.9091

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
# The workload runs the core clock at the revision's period.
workload = "test=workload +period_ns=0.909"
# The base's bump map: VDD columns at 8 um plus a multiple of 50, VSS 25 um
# east of them, each bump feeding the M9 straps under its 16 um pad.
sources.VDD = [
    ["M9", 11.180, 19.000],
    ["M9", 11.180, 25.000],
    ["M9", 11.180, 31.000],
    ["M9", 5.780, 19.000],
    ["M9", 5.780, 25.000],
    ["M9", 5.780, 31.000],
    ["M9", 11.180, 69.000],
    ["M9", 11.180, 75.000],
    ["M9", 11.180, 81.000],
    ["M9", 5.780, 69.000],
    ["M9", 5.780, 75.000],
    ["M9", 5.780, 81.000],
    ["M9", 11.180, 119.000],
    ["M9", 11.180, 125.000],
    ["M9", 11.180, 131.000],
    ["M9", 5.780, 119.000],
    ["M9", 5.780, 125.000],
    ["M9", 5.780, 131.000],
    ["M9", 59.780, 19.000],
    ["M9", 59.780, 25.000],
    ["M9", 59.780, 31.000],
    ["M9", 54.380, 19.000],
    ["M9", 54.380, 25.000],
    ["M9", 54.380, 31.000],
    ["M9", 59.780, 69.000],
    ["M9", 59.780, 75.000],
    ["M9", 59.780, 81.000],
    ["M9", 54.380, 69.000],
    ["M9", 54.380, 75.000],
    ["M9", 54.380, 81.000],
    ["M9", 59.780, 119.000],
    ["M9", 59.780, 125.000],
    ["M9", 59.780, 131.000],
    ["M9", 54.380, 119.000],
    ["M9", 54.380, 125.000],
    ["M9", 54.380, 131.000],
    ["M9", 113.780, 19.000],
    ["M9", 113.780, 25.000],
    ["M9", 113.780, 31.000],
    ["M9", 108.380, 19.000],
    ["M9", 108.380, 25.000],
    ["M9", 108.380, 31.000],
    ["M9", 102.980, 19.000],
    ["M9", 102.980, 25.000],
    ["M9", 102.980, 31.000],
    ["M9", 113.780, 69.000],
    ["M9", 113.780, 75.000],
    ["M9", 113.780, 81.000],
    ["M9", 108.380, 69.000],
    ["M9", 108.380, 75.000],
    ["M9", 108.380, 81.000],
    ["M9", 102.980, 69.000],
    ["M9", 102.980, 75.000],
    ["M9", 102.980, 81.000],
    ["M9", 113.780, 119.000],
    ["M9", 113.780, 125.000],
    ["M9", 113.780, 131.000],
    ["M9", 108.380, 119.000],
    ["M9", 108.380, 125.000],
    ["M9", 108.380, 131.000],
    ["M9", 102.980, 119.000],
    ["M9", 102.980, 125.000],
    ["M9", 102.980, 131.000],
    ["M9", 162.380, 19.000],
    ["M9", 162.380, 25.000],
    ["M9", 162.380, 31.000],
    ["M9", 156.980, 19.000],
    ["M9", 156.980, 25.000],
    ["M9", 156.980, 31.000],
    ["M9", 151.580, 19.000],
    ["M9", 151.580, 25.000],
    ["M9", 151.580, 31.000],
    ["M9", 162.380, 69.000],
    ["M9", 162.380, 75.000],
    ["M9", 162.380, 81.000],
    ["M9", 156.980, 69.000],
    ["M9", 156.980, 75.000],
    ["M9", 156.980, 81.000],
    ["M9", 151.580, 69.000],
    ["M9", 151.580, 75.000],
    ["M9", 151.580, 81.000],
    ["M9", 162.380, 119.000],
    ["M9", 162.380, 125.000],
    ["M9", 162.380, 131.000],
    ["M9", 156.980, 119.000],
    ["M9", 156.980, 125.000],
    ["M9", 156.980, 131.000],
    ["M9", 151.580, 119.000],
    ["M9", 151.580, 125.000],
    ["M9", 151.580, 131.000],
    ["M9", 210.980, 19.000],
    ["M9", 210.980, 25.000],
    ["M9", 210.980, 31.000],
    ["M9", 205.580, 19.000],
    ["M9", 205.580, 25.000],
    ["M9", 205.580, 31.000],
    ["M9", 210.980, 69.000],
    ["M9", 210.980, 75.000],
    ["M9", 210.980, 81.000],
    ["M9", 205.580, 69.000],
    ["M9", 205.580, 75.000],
    ["M9", 205.580, 81.000],
    ["M9", 210.980, 119.000],
    ["M9", 210.980, 125.000],
    ["M9", 210.980, 131.000],
    ["M9", 205.580, 119.000],
    ["M9", 205.580, 125.000],
    ["M9", 205.580, 131.000],
]
sources.VSS = [
    ["M9", 35.480, 19.000],
    ["M9", 35.480, 25.000],
    ["M9", 35.480, 31.000],
    ["M9", 30.080, 19.000],
    ["M9", 30.080, 25.000],
    ["M9", 30.080, 31.000],
    ["M9", 35.480, 69.000],
    ["M9", 35.480, 75.000],
    ["M9", 35.480, 81.000],
    ["M9", 30.080, 69.000],
    ["M9", 30.080, 75.000],
    ["M9", 30.080, 81.000],
    ["M9", 35.480, 119.000],
    ["M9", 35.480, 125.000],
    ["M9", 35.480, 131.000],
    ["M9", 30.080, 119.000],
    ["M9", 30.080, 125.000],
    ["M9", 30.080, 131.000],
    ["M9", 89.480, 19.000],
    ["M9", 89.480, 25.000],
    ["M9", 89.480, 31.000],
    ["M9", 84.080, 19.000],
    ["M9", 84.080, 25.000],
    ["M9", 84.080, 31.000],
    ["M9", 78.680, 19.000],
    ["M9", 78.680, 25.000],
    ["M9", 78.680, 31.000],
    ["M9", 89.480, 69.000],
    ["M9", 89.480, 75.000],
    ["M9", 89.480, 81.000],
    ["M9", 84.080, 69.000],
    ["M9", 84.080, 75.000],
    ["M9", 84.080, 81.000],
    ["M9", 78.680, 69.000],
    ["M9", 78.680, 75.000],
    ["M9", 78.680, 81.000],
    ["M9", 89.480, 119.000],
    ["M9", 89.480, 125.000],
    ["M9", 89.480, 131.000],
    ["M9", 84.080, 119.000],
    ["M9", 84.080, 125.000],
    ["M9", 84.080, 131.000],
    ["M9", 78.680, 119.000],
    ["M9", 78.680, 125.000],
    ["M9", 78.680, 131.000],
    ["M9", 138.080, 19.000],
    ["M9", 138.080, 25.000],
    ["M9", 138.080, 31.000],
    ["M9", 132.680, 19.000],
    ["M9", 132.680, 25.000],
    ["M9", 132.680, 31.000],
    ["M9", 127.280, 19.000],
    ["M9", 127.280, 25.000],
    ["M9", 127.280, 31.000],
    ["M9", 138.080, 69.000],
    ["M9", 138.080, 75.000],
    ["M9", 138.080, 81.000],
    ["M9", 132.680, 69.000],
    ["M9", 132.680, 75.000],
    ["M9", 132.680, 81.000],
    ["M9", 127.280, 69.000],
    ["M9", 127.280, 75.000],
    ["M9", 127.280, 81.000],
    ["M9", 138.080, 119.000],
    ["M9", 138.080, 125.000],
    ["M9", 138.080, 131.000],
    ["M9", 132.680, 119.000],
    ["M9", 132.680, 125.000],
    ["M9", 132.680, 131.000],
    ["M9", 127.280, 119.000],
    ["M9", 127.280, 125.000],
    ["M9", 127.280, 131.000],
    ["M9", 186.680, 19.000],
    ["M9", 186.680, 25.000],
    ["M9", 186.680, 31.000],
    ["M9", 181.280, 19.000],
    ["M9", 181.280, 25.000],
    ["M9", 181.280, 31.000],
    ["M9", 186.680, 69.000],
    ["M9", 186.680, 75.000],
    ["M9", 186.680, 81.000],
    ["M9", 181.280, 69.000],
    ["M9", 181.280, 75.000],
    ["M9", 181.280, 81.000],
    ["M9", 186.680, 119.000],
    ["M9", 186.680, 125.000],
    ["M9", 186.680, 131.000],
    ["M9", 181.280, 119.000],
    ["M9", 181.280, 125.000],
    ["M9", 181.280, 131.000],
]
