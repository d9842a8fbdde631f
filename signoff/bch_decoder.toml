# Sign-off configuration of bch_decoder (flat)
include = "signoff/bch_decoder.limits.toml"
design = "design.json"

# macros, with the project's simulation models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ch_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers for test, and both resets are held steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.write_gray", "u_ingest.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit per sync_2ff: the write pointer counts beats and the read pointer counts pairs of beats. The top Gray bit of the read pointer equals read_count[4]. Synthesis merged the two flops in the netlist of f74dfd2, where read_count[4] drove that synchronizer and was listed here, and keeps them apart in the netlist of a12fe0b"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core_sync.srst_stage2", "u_ingest.u_fifo.stop_request", "u_ingest.u_fifo.stop_ack",
        "u_ingest.u_fifo.channel_down", "u_ingest.u_fifo.down_ack", "u_ingest.u_fifo.closed"]
reason = "core reset state and the four-phase reset handshake flags between the domains, with closed, the core's one closure level for the channel"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.mem"]
reason = "FIFO words, read only below the synchronized write pointer"

# scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones in the synthesized database and are stitched after global placement"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# layout from the flow (make gds); a run in another work folder is judged with -D work=FOLDER
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/bch_decoder/base/1_2_yosys.v"
odb = "$work/results/asap7/bch_decoder/hold/6_final.odb"
gds = "$work/results/asap7/bch_decoder/hold/6_final.gds"

# the seven-layer stack that flow/platform/derive_platform.py derives (make platform)
[platform]
lef = ["build/platform/asap7_7lm/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_7lm/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_7lm/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_7lm/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/asap7_7lm/rcx_patterns.rules"

# hand-off views, committed from the signed run (make views) and compared with each rebuild
[[rebuilt]]
built = "build/views/bch_decoder.lef"
committed = "views/bch_decoder.lef"

[[rebuilt]]
built = "build/views/bch_decoder_SS.lib"
committed = "views/bch_decoder_SS.lib"

[[rebuilt]]
built = "build/views/bch_decoder_TT.lib"
committed = "views/bch_decoder_TT.lib"

[[rebuilt]]
built = "build/views/bch_decoder_FF.lib"
committed = "views/bch_decoder_FF.lib"
