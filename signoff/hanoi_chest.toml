# Hanoi-ChEst sign-off configuration
include = "signoff/hanoi_chest.limits.toml"
design = "design.json"
patience = 4

# The flow's work folder and final stage; a trial run is judged with -D work=build/NAME -D final=STAGE
[vars]
work = "build/flow"
final = "6_final"

[files]
synth = "$work/results/asap7/hanoi_chest/base/1_2_yosys.v"
odb = "$work/results/asap7/hanoi_chest/base/$final.odb"
gds = "$work/results/asap7/hanoi_chest/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis and stitched after placement"

# Scan inputs in the functional mode
# The specification budgets the test ports in the shift mode only. In func, scan_en holds every scan flip-flop on D,
# so a scan input reaches no timing check, and the SDC gives it a budget like the other core inputs.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# Inputs that the logic does not read
[[allow]]
what = "unread_input"
names = ["slot_data[37]", "slot_data[38]", "slot_data[39]", "slot_data[40]", "slot_data[41]", "slot_data[42]", "slot_data[43]", "slot_data[44]", "slot_data[45]", "slot_data[46]", "slot_data[47]", "slot_data[48]", "slot_data[49]", "slot_data[50]", "slot_data[51]", "slot_data[52]", "slot_data[53]", "slot_data[54]", "slot_data[55]", "slot_data[56]", "slot_data[57]", "slot_data[58]", "slot_data[59]", "slot_data[60]", "slot_data[61]", "slot_data[62]", "slot_data[63]"]
reason = "descriptor bits 63:37 are reserved (specification, The slot descriptor) and intake ignores them"

# RTL registers that synthesis left out
# The netlist of run r10 has no register of these names, and the RTL check could not match seven registers that
# they feed. Synthesis replaced or merged them: slot_last_subcarrier[1:0], for one, always loads 2'b11, since the
# slot's last subcarrier is twelve times the PRB count less one. equiv and gatesim pass on the same netlist.
[[retimed]]
registers = ["u_coef_path.second_address[4]", "time_fetch_address[6]", "time_fetch_address[5]",
             "u_lane_sequencer.slot_last_subcarrier[1]", "u_lane_sequencer.slot_last_subcarrier[0]",
             "u_offset_unit.imaginary_sum[1]", "u_offset_unit.imaginary_sum[0]",
             "u_offset_unit.real_sum[1]", "u_offset_unit.real_sum[0]",
             "u_estimate_output.gen_stream[1].rotate1_partial[98]", "u_estimate_output.gen_stream[1].rotate1_partial[32]",
             "u_estimate_output.gen_stream[0].rotate1_partial[131]", "u_estimate_output.gen_stream[0].rotate1_partial[98]",
             "u_estimate_output.gen_stream[0].rotate1_partial[32]"]
reason = "synthesis replaced these registers by the constant they always load or merged them with an equal register; what they feed is compared on random runs"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_coefficient.core_acknowledge", "u_ring_node.u_coefficient.ring_request",
        "u_ring_node.u_snapshot.core_request", "u_ring_node.u_snapshot.ring_acknowledge",
        "u_ring_node.u_status.core_request", "u_ring_node.u_status.ring_acknowledge"]
reason = "four-phase handshakes between clk_core and clk_ring; each request and acknowledge passes a bit_synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset pin into its two-flop reset_synchronizer; test_mode bypasses it only in shift"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.first_stage"]
modes = ["func"]
reason = "asynchronous ring reset pin into its two-flop reset_synchronizer; test_mode bypasses it only in shift"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the synchronized core reset reaches clk_ring only as the core-in-reset flag, through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status.core_data", "u_ring_node.u_coefficient.core_refused"]
reason = "status words and the refusal flag are held while the status and coefficient handshakes' synchronized requests select them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot.ring_data"]
reason = "the configuration snapshot is held while the snapshot handshake's synchronized request loads it into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_coefficient.held_data", "u_ring_node.u_coefficient.held_address"]
reason = "a ring coefficient write is held until the coefficient handshake's synchronized request enables the bank write"
