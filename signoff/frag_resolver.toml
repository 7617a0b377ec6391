include = ["signoff/frag_resolver.limits.toml", "signoff/frag_resolver.power.toml"]
design = "designs/frag_resolver.json"
# The top reads eight routed lanes flat, about four times the lane.
patience = 3

# The top is built on the routed lane's views. Its LEF is the abstract that
# the top was placed with, which 'make top-signoff' passes on.
[vars]
lane_views = "build/flow_lane/final"
lane_lef = "build/flow_lane/final/frag_lane.lef"
lane_gds = "build/flow_lane/final/frag_lane.gds"
top_build = "build/flow_top"

[files]
synth = "$top_build/synth/frag_resolver.v"
odb = "$top_build/final/frag_resolver.odb"
gds = "$top_build/final/frag_resolver.gds"

[[mode]]
name = "func"
sdc = ["constraints/frag_resolver_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frag_resolver_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "frag_lane"
lef = "$lane_lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/frag_lane_SS.lib", typical = "$lane_views/frag_lane_TT.lib", fast = "$lane_views/frag_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops and its eight chains stitched at placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words at word-aligned byte addresses, so the register file ignores address bits 1:0"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously at their pins and are released through the reset synchronizer of their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_handshake.request_reg", "u_*_handshake.acknowledge_reg"]
reason = "the four-phase request and acknowledge of the configuration, trie and counter-snapshot handshakes, each through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["clk_rst_n_reg", "pclk_rst_n_reg"]
reason = "each domain's synchronized reset tells the other domain that it is running, through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["send_enable_reg", "send_policy[*]_reg", "send_timeout[*]_reg", "send_trie_sel_reg", "send_trie_addr[*]_reg", "send_trie_data[*]_reg", "send_snapshot_index[*]_reg"]
reason = "configuration, trie word and counter index held in the APB registers while their request is up; the clk side takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot[*]_reg"]
reason = "the counter snapshot is held in clk while the acknowledge is up; the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["g_lane[*].u_lane.out_user[35]"]
reason = "context bit 3 of a lane's readout is 0 at eight contexts, so the lane's view has no arc for it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is ignored while scan_en is 0; the shift mode times the chains"
