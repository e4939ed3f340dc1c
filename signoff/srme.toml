# Quogue-SRME model engine, base revision
include = "signoff/srme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/srme/1_synth.v"
odb = "build/srme/final.odb"
gds = "build/srme/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/srme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srme_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement, with the 24 spare flops of the spare cell pool among them"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Workload power and its clock tree part (specification, section Clock tree)
[[goal]]
figure = "power_mw"
max = 16.2

[[goal]]
figure = "clock_power_mw"
max = 4.5

[[allow]]
what = "unread_input"
names = ["in_angle[0]", "in_angle[1]", "in_angle[2]", "in_angle[3]", "in_angle[4]"]
reason = "with FRAC_W = 6 the angle fraction is in_angle[10:5]; the five bits below it carry no weight in the interpolation"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["request", "done", "ready"]
reason = "the request, done and model-ready levels of the four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["command_write", "command_address", "command_wdata"]
reason = "captured on host_clk when a transfer starts and held while the request level is high; the access unit loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "loaded on clk when a read is performed and held until done returns low; the host side captures it only on the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "model reset pin, asserted asynchronously and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
reason = "host reset pin, asserted asynchronously and released through its two-flop reset synchronizer"

[decks]
extra_rules = false
