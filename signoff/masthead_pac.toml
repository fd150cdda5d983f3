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
hold = { scan_en = 0, test_mode = 0 }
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
