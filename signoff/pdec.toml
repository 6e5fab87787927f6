include = "signoff/pdec.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/pdec/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdec_shift.sdc"]

# scan ports in both modes, each against the clock of its chain
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# functional ports while shifting, held by the tester
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the kit's fakeregfile models have other ports than its LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops, and the chains are stitched, during placement"

# reserved fields of the descriptor and the result word
[[allow]]
what = "unread_input"
names = ["llr_desc[57]", "llr_desc[58]", "llr_desc[59]", "llr_desc[60]", "llr_desc[61]", "llr_desc[62]", "llr_desc[63]"]
reason = "descriptor bits 63 to 57 are reserved and ignored by the decoder"

[[allow]]
what = "constant_output"
names = ["res_data[152]", "res_data[153]", "res_data[154]", "res_data[155]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[159]"]
reason = "result bits 159 to 152 are reserved and always 0"

# levels and four-phase handshakes between the register port and the decoder
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.busy_level", "u_cfg_regs.clear_acknowledge", "u_cfg_regs.clear_request", "u_cfg_regs.enable", "u_cfg_regs.queued_level", "u_cfg_regs.snapshot_acknowledge", "u_cfg_regs.snapshot_request"]
reason = "static levels (enable, busy, queued) and the request and acknowledge of the clear and snapshot handshakes, each through a two-flop synchroniser"

# the counter snapshot is held while the synchronised request is seen, and the shadow
# takes it once the acknowledge returns
[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot"]
to = ["u_cfg_regs.shadow"]
reason = "data held stable by the snapshot handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dclk_rst_n"]
to = ["u_dclk_reset.u_first", "u_dclk_reset.u_second"]
reason = "asynchronous assertion at the pin, released by the dclk reset synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_first", "u_cfg_reset.u_second"]
reason = "asynchronous assertion at the pin, released by the cfg_clk reset synchroniser"

# f/g steps with a parent of size 2
[[coverage.exclude]]
module = "path_unit"
text = ["default: held_lanes <= 4'b0001;", "llr1 <= (pattern[0] && fold_clone[0])", "SOURCE_LLR1: source_lanes", "SOURCE_LLR1: source_value"]
reason = "a node of size 2 is split only when its first position carries information and its second is frozen, which no valid descriptor gives: position 2i+1 ranks above 2i in the reliability sequence, and the pre-frozen positions are whole sub-blocks of at least four or a prefix (checked over every E and K with the model), so no register step or folded pass has a parent of 2"

[[coverage.exclude]]
module = "infoset_gen"
text = ["assign span = (lookup_stage >= 4'd9)"]
reason = "the sequencer looks up children only, so the stage is 8 at most"
