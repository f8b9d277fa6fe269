include = "signoff/brc_top.limits.toml"
# Each core period is a variant with its own out folder and record rows, and
# reads the partition's run of the same period.
name = "brc_top-$period"
design = "designs/brc_top-$period.json"
patience = 4

[vars]
period = "952"

[files]
synth = "build/brc_top/results/asap7/brc_top/base/1_2_yosys.v"
odb = "build/brc_top/results/asap7/brc_top/eco/6_final.odb"
gds = "build/brc_top/results/asap7/brc_top/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brc_top.func.sdc"]
vars = { BRC_CLK_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/brc_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "brc_way"
lef = "build/brc_way/handoff/brc_way.lef"
gds = "build/brc_way/results/asap7/brc_way/eco/6_final.gds"
lib = { slow = "build/brc_way/handoff/brc_way_slow.lib", typical = "build/brc_way/handoff/brc_way_typical.lib", fast = "build/brc_way/handoff/brc_way_fast.lib" }
report = "build/signoff/brc_way-$period/report.json"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regfile.ack", "u_regfile.running"]
reason = "APB request, core acknowledge and core-running flag, each into a two-flop synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_index", "u_apb.req_wdata", "u_apb.req_write"]
reason = "the request bundle is held by the APB slave while req is high and read by the register file only after its request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.ack_rdata"]
to = ["u_apb.apb_prdata"]
reason = "read data are held by the register file while ack is high and loaded into apb_prdata only after the acknowledge synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are outside pins, each sampled by its own two-flop synchroniser"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]"]
reason = "no writable register field lies above bit 10 (CTRL bits 1:0, INJECT bits 10:0), so writes ignore those bits"

[[allow]]
what = "latch"
names = ["g_lockup*"]
reason = "lockup latches (brc_lockup), open while clk is low, at each join of a scan chain into a partition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the lockup latches stand in the RTL"

# Scan ports carry data only in shift. In func half of the period is the
# chip's side of scan_in. The chip does not read scan_out in func, so it gets
# a fifth of the period, since the chains end in u_way7, 400 um from the pins.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
