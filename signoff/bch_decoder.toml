# Sign-off configuration of bch_decoder (flat), release 1.1: the word refresh ECO on
# the layout of release 1.0
include = "signoff/bch_decoder.limits.toml"
design = "eco/design.json"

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
        "u_ingest.u_fifo.channel_down", "u_ingest.u_fifo.down_ack", "u_ingest.u_fifo.rearm"]
reason = "core reset state and the four-phase reset handshake flags between the domains, with the rearm hold of a core reset during the release"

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

# layout from the flow (make word-refresh); a run in another work folder is judged with
# -D work=FOLDER. The final netlist is proved against release 1.0's synthesized netlist with
# the same patch, and against the new RTL by the rtl check.
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/bch_decoder/word_refresh/1_2_yosys.v"
odb = "$work/results/asap7/bch_decoder/word_refresh/6_final.odb"
gds = "$work/results/asap7/bch_decoder/word_refresh/6_final.gds"

# what the ECO keeps of release 1.0's final layout
[frozen]
start = "$work/results/asap7/bch_decoder/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_094999_", "_095000_", "_095001_", "_095002_", "_095003_", "_095004_", "_095005_", "_095006_",
          "_095007_", "_095008_", "_095009_", "_095010_", "_095011_", "_095012_", "_095013_", "_095078_",
          "_095079_", "_095080_", "_095081_", "_095082_", "_095083_", "_095084_", "_095085_", "_095086_",
          "_095087_", "_095154_", "_095155_", "_095157_", "_095158_", "_095161_", "_095162_", "_095165_",
          "_095166_", "_095168_", "_095169_", "_095245_", "_095246_", "_095248_", "_095249_", "_095251_",
          "_095252_", "_095255_", "_095256_", "_095257_", "_095258_", "_095311_", "_095312_", "_095313_",
          "_095314_", "_095315_", "_095316_", "_095317_", "_095318_", "_095321_", "_095322_", "_095374_",
          "_095375_", "_095376_", "_095377_", "_095378_", "_095379_", "_095380_", "_095381_", "_095384_",
          "_095385_", "_095452_", "_095453_", "_095455_", "_095456_", "_095459_", "_095460_", "_095463_",
          "_095464_", "_095466_", "_095467_", "_095623_", "_095624_", "_095626_", "_095627_", "_095630_",
          "_095631_", "_095633_", "_095634_", "_095635_", "_095636_", "_099685_", "_099686_", "_099687_",
          "_099688_", "_099689_", "_099692_", "_099693_", "_099694_", "_099695_", "_099696_", "_099697_",
          "u_ingest.u_cfg.word_limit*", "u_sched.slot_word_limit*", "u_sched.slot_word_refresh*",
          "u_output.group_record[7]$_DFFE_PP_"]
reason = "the 96 cells of the changed registers' old fan-in are removed (eco/patch.py lists them in patch.json as removed_cells), and the 24 new scan flops join the clock tree"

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
