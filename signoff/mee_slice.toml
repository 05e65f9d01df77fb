include = "signoff/mee_slice.limits.toml"
design = "design.json"

# reading the whole RTL for the netlist comparison took over 15 minutes, so every time-out was tripled; in the
# release run so-rel23 the same read ran past 45 minutes while it and the mutant check's two proofs were
# swapped out together (75.2 GiB of memory and swap in use), so every time-out is multiplied by six
patience = 6

[files]
synth = "build/mee_slice/synth.v"
def = "build/mee_slice/8_final.def"
gds = "build/mee_slice/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mee_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mee_slice.shift.sdc"]

# ports that the functional budgets leave out: clocks, resets and the scan ports
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# the chains are idle in functional mode, so their ports get half a period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.request"]
reason = "the APB request into core_clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_cdc.acknowledge", "u_apb_cdc.busy"]
reason = "the acknowledge and busy flags back into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.request_op", "u_apb_cdc.request_counter", "u_apb_cdc.request_clear", "u_apb_cdc.request_slot", "u_apb_cdc.request_owner", "u_apb_cdc.request_enable", "u_apb_regs.window_*"]
reason = "command, the slot fields taken with the request (an APB reset clears SLOT and SLOT_CONFIG) and key window, held from the request until the core side has retired the access, and taken once the synchronized request starts it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.read_data"]
reason = "read data, held from before the acknowledge until the request falls"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "raw resets into their two-flop reset synchronizers; presetn has one on each clock, the core_clk one for the core half of the APB crossing"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on pclk, put in by the scan stitch where a chain passes from pclk flops to core_clk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset inside a word is not decoded"

[[allow]]
what = "unread_input"
names = ["host_wdat_last", "mem_cpl_last"]
reason = "a line always moves as two beats, which the ports count, so the last flags carry nothing new; a beat with the wrong flag is taken as the beat that is expected"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# power.sources are not given yet: the supply pins are the M9 straps, and without the top's bump plan the drop is
# fed over every M9 strap, which shows little

# the completion pick made fixed-priority (lowest tracker entry first): a ready completion in a high entry waits
# while lower entries keep becoming ready, past the completion wait bound that the bench's fairness run holds
[[fault]]
patch = "tests/cases/bench_fault_cpl_fixed_priority.patch"
fails = "bench:run/test=fairness"
