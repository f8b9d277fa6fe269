include = "signoff/brc_way.limits.toml"
# Each core period is a variant with its own out folder and record rows:
# main's grade (952 ps) by default, the 1.2 GHz grade with -D period=832.
name = "brc_way-$period"
design = "designs/brc_way-$period.json"

[vars]
period = "952"

[files]
synth = "build/brc_way/results/asap7/brc_way/base/1_2_yosys.v"
odb = "build/brc_way/results/asap7/brc_way/eco/6_final.odb"
gds = "build/brc_way/results/asap7/brc_way/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brc_way.func.sdc"]
vars = { BRC_CLK_PERIOD_PS = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/brc_way.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top owns 60% of the period on each crossing, so the partition keeps 40%.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
