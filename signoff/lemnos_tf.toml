include = "signoff/lemnos_tf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lemnos_tf/synth.v"
odb = "build/lemnos_tf/final.odb"
gds = "build/lemnos_tf/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement and are tested by the scan shift simulation"

# CROSSINGS
# Every crossing is a four-phase level handshake whose request and acknowledge pass
# two-stage synchronizers. Held data is loaded only on an edge that a synchronized
# request enables.
[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "tap_start_acknowledge", "tap_start_request", "u_mbist.done", "u_ring.channel_acknowledge", "u_ring.channel_request", "u_ring.drained_registered"]
reason = "handshake requests, acknowledges and status levels, each held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_ring.channel_write", "u_ring.channel_settings", "u_ring.u_core.write_target", "u_ring.u_core.write_address", "u_ring.u_core.write_data"]
reason = "ring words held stable from request to acknowledge; the core loads them only on the capture clock gate, which the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["bist_status", "u_mbist.fail"]
to = ["u_tap.data_shift"]
reason = "self-test status held stable once done is set; the TAP captures it only through the AND with the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is released and asserted through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "bist"]
reason = "the ring reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "the TAP reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, and the tester holds the resets inactive while it shifts and captures"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axial_data[14]", "axial_data[15]", "axial_data[16]", "axial_data[17]", "axial_data[18]", "axial_data[19]", "axial_data[20]", "axial_data[21]", "axial_data[22]", "axial_data[23]", "axial_data[24]", "axial_data[25]", "axial_data[26]", "axial_data[27]", "stereo_data[14]", "stereo_data[15]", "stereo_data[16]", "stereo_data[17]", "stereo_data[18]", "stereo_data[19]", "stereo_data[20]", "stereo_data[21]", "stereo_data[22]", "stereo_data[23]", "stereo_data[24]", "stereo_data[25]", "stereo_data[26]", "stereo_data[27]", "road_data[10]", "road_data[11]", "road_data[12]", "road_data[13]", "road_data[14]"]
reason = "bits that the interface specification marks as ignored in cluster and road words"

# DECKS
# The kit's extra rules are left out, as a release run does for a block of this size.
[decks]
extra_rules = false

# POWER
# The power virus is the workload's saturated events, from the first to the last track
# beat of those events, which the run prints. The memory loads over the ring ahead of
# them are left out.
[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

# COVERAGE
[[coverage.exclude]]
module = "constant_memory"
text = ["if (!constant_write_valid) begin"]
reason = "the request is busy and a taken write in core_settings, and the WRITE_DONE decode ends that transfer, so the request falls on the edge that enters WRITE_RELEASE and no input keeps it high in that state"
