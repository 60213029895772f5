include = "signoff/ivrea_srl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ivrea_srl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ivrea_srl/eco/6_final.odb"
gds = "build/flow/results/asap7/ivrea_srl/eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ivrea_srl.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ivrea_srl_shift.sdc"]

# hand-off views, committed by make views-update
[[rebuilt]]
committed = "views/ivrea_srl.lef"
built = "build/views/ivrea_srl.lef"

[[rebuilt]]
committed = "views/ivrea_srl_*.lib"
built = "build/views/ivrea_srl_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement"

# one bump per rail in every 50 x 50 um window, on the M9 strap of that rail
# nearest the window centre
[power]
sources.VDD = [
  ["M9", 22.96, 25.0], ["M9", 76.96, 25.0], ["M9", 125.56, 25.0], ["M9", 174.16, 25.0], ["M9", 211.96, 25.0],
  ["M9", 22.96, 75.0], ["M9", 76.96, 75.0], ["M9", 125.56, 75.0], ["M9", 174.16, 75.0], ["M9", 211.96, 75.0],
  ["M9", 22.96, 124.0], ["M9", 76.96, 124.0], ["M9", 125.56, 124.0], ["M9", 174.16, 124.0], ["M9", 211.96, 124.0],
]
sources.VSS = [
  ["M9", 25.76, 25.0], ["M9", 74.36, 25.0], ["M9", 122.96, 25.0], ["M9", 176.96, 25.0], ["M9", 209.36, 25.0],
  ["M9", 25.76, 75.0], ["M9", 74.36, 75.0], ["M9", 122.96, 75.0], ["M9", 176.96, 75.0], ["M9", 209.36, 75.0],
  ["M9", 25.76, 124.0], ["M9", 74.36, 124.0], ["M9", 122.96, 124.0], ["M9", 176.96, 124.0], ["M9", 209.36, 124.0],
]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "request and acknowledge levels of the four-phase APB handshake, two flops in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through two pclk flops"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.rst"]
modes = ["func"]
reason = "the APB slave sees the synchronised core reset through two pclk flops, so that it answers PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "access fields held stable by the slave while its request is high; the core samples them only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "response loaded only when the core takes a request, which needs req seen low since the slave last sampled it, across a core reset too; the slave samples it after its synchronised acknowledge, at the edge at which it drops req"

# the chains shift with scan_en at 1, which selects every scan flip-flop's
# scan input, so no functional input or reset reaches a register while they
# shift. The shift constraints leave scan_en free only to time it, which
# shows these inputs' paths to the functional D inputs in that mode.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["task_in_valid", "task_in_data", "task_out_ready", "task_free_valid", "task_free_entry", "axi_arready", "axi_rvalid", "axi_rdata", "axi_rid", "axi_rresp", "axi_rlast", "rp*_valid", "rp*_addr", "tex_in", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "rst_n", "presetn", "u_core_reset_sync.rst"]
reason = "in the shift mode scan_en is 1 while the chains shift and deselects every functional D input, so these inputs and the resets reach no register then; scan_en is left free in that mode's constraints only so that its own paths are timed"

# outputs fixed by the interface, and inputs that it leaves unused
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "bursts start on a 16-byte beat"

[[allow]]
what = "constant_output"
names = ["axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every burst is INCR of 16-byte beats"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are at most 16 beats"

[[allow]]
what = "constant_output"
names = ["task_out_base[0]", "task_out_base[1]", "task_out_base[2]", "task_out_base[3]", "task_out_base[4]"]
reason = "a state starts on a granule of 32 registers"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has writable bits above bit 6"

[[allow]]
what = "unread_input"
names = ["rp0_addr[0]", "rp1_addr[0]", "rp2_addr[0]", "rp3_addr[0]"]
reason = "a read port returns the even and odd register of a pair, so the lowest address bit is not used"
