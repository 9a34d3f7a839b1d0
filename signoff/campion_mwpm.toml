include = "signoff/campion_mwpm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/campion_mwpm/1_synth.v"
odb = "build/campion_mwpm/6_final.odb"
gds = "build/campion_mwpm/6_final.gds"

# MACROS
# The kit ships an empty stub for the queue macro and a bank model that ORs
# writes into the old word, so both take the project's own models.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN PORT BUDGET
# The limits give the scan ports a budget in shift only. In func they carry no
# data, and half a core cycle keeps them timed like every other port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["corr_data[92]", "corr_data[93]", "corr_data[94]", "corr_data[95]"]
reason = "bits 95:92 of the correction word are reserved and always 0 (interface specification, section Correction word)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "registers are whole 32-bit words, so address bits 1:0, the protection attributes and the write strobes are ignored (interface specification, section Registers)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplanning, and the RTL ties scan_out low until then"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own domain in reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives the resets of both domains directly and holds them between shift cycles"

# POWER
[power]
# The sustained decoding window, from the first problem accepted to the last
# correction. The table load ahead of it is 91% of the run's cycles.
workload = "test=workload"
from_ns = "decode_start_ns"
to_ns = "decode_end_ns"
