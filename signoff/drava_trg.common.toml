# Drava-TRG sign-off settings of every release

# Functional ports while the tester shifts
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ts_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 10

# Clocks, resets and scan controls in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Bus inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ transfers are served alike, and no register has bits 31 to 24"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously into the two asynchronous stages of its domain's reset synchronizer, and rst_core_n also into the hclk copy that gives CORE_READY"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request*", "u_cfg_sync.acknowledge"]
reason = "four-phase request and acknowledge of the configuration bundle, each through a two-flop synchronizer; the request crosses from u_cfg_sync.request, and from release 2.1 on from u_cfg_sync.request_sent, which holds it low while the hclk side sees the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.gray_core"]
reason = "event and loss counts cross in Gray code, one bit changing per core cycle, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.bundle"]
to = ["u_cfg_sync.cfg_bundle"]
reason = "the bundle is held from the commit write until the acknowledge returns, and the core loads it on the synchronized request"
