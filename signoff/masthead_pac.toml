include = "signoff/masthead_pac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/masthead_pac/synth.v"
odb = "build/masthead_pac/final.odb"
gds = "build/masthead_pac/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/masthead_pac.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/masthead_pac.shift.sdc"]

[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave treats every transfer alike, so burst type, protection and lock carry nothing it needs"

[power]
mode = "func"
workload = "test=workload"

# scan_in reaches only the first flop of each chain, whose scan input is deselected in func;
# the sample-clock budget keeps those pins constrained there
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain changes clock, open only while shifting matters"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[19]"]
reason = "htrans[1] alone tells an active transfer from IDLE or BUSY, and bit 19 is reserved in every writable register"

# crossings between hclk and the sample clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_capture_read.acknowledge_reg", "u_ahb.u_capture_read.request_level_reg", "u_ahb.u_command.acknowledge_reg", "u_ahb.u_command.request_level_reg", "u_ahb.u_result_read.acknowledge_reg", "u_ahb.u_result_read.request_level_reg", "u_ahb.u_status_crossing.solution_toggle_reg", "u_ahb.u_status_crossing.status_launch[*]_reg"]
reason = "request and acknowledge levels of the command and read handshakes, the solution toggle and the status word, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.u_status_crossing.ready_launch_reg"]
reason = "the sample domain's ready flag, taken by the hclk side through a synchronizer that its own reset clears"

[[crossing]]
scheme = "qualified"
from = ["res_address[*]_reg", "cap_buffer[*]_reg", "cap_word[*]_reg", "settings[*]_reg", "sw_cfg[*]_reg", "u_ahb.u_command.start_held_reg", "u_ahb.u_command.apply_held_reg", "excluded_links[*]_reg", "excluded_count[*]_reg", "solution_cfg[*]_reg", "u_ahb.capture_answer_error_reg", "u_ahb.result_answer_error_reg", "cap_data[*]_reg", "res_data[*]_reg"]
reason = "held by the sending side for the whole handshake and taken on the receiving side only under its synchronized request, acknowledge or toggle"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
modes = ["func"]
reason = "asynchronous reset of the sample domains, released through each domain's reset synchronizer. One hclk synchronizer samples it as data, so that the slave beyond the crossings sees it only on hclk edges"

# The kit's main rules only, as a release run of over 10,000 cells takes them; the extra rules had
# not ended after 78 minutes on route-3's GDS
[decks]
extra_rules = false
