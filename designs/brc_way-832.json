{
  "top": "brc_way",
  "files": [
    "rtl/brc_pkg.sv",
    "rtl/brc_hash_pkg.sv",
    "rtl/brc_way_ecc_pkg.sv",
    "rtl/brc_icg.sv",
    "rtl/brc_sram.sv",
    "rtl/brc_sync.sv",
    "rtl/brc_secded_enc.sv",
    "rtl/brc_secded_dec.sv",
    "rtl/brc_way_hash.sv",
    "rtl/brc_way_state.sv",
    "rtl/brc_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.832
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "brc_tb",
    "files": [
      "rtl/brc_pkg.sv",
      "rtl/brc_hash_pkg.sv",
      "rtl/brc_way_ecc_pkg.sv",
      "rtl/brc_icg.sv",
      "rtl/brc_lockup.sv",
      "rtl/brc_sram.sv",
      "rtl/brc_sync.sv",
      "rtl/brc_secded_enc.sv",
      "rtl/brc_secded_dec.sv",
      "rtl/brc_way_hash.sv",
      "rtl/brc_way_state.sv",
      "rtl/brc_reset_sync.sv",
      "rtl/brc_apb_slave.sv",
      "rtl/brc_regfile.sv",
      "rtl/brc_miss_installer.sv",
      "rtl/brc_miss_resolver.sv",
      "rtl/brc_miss_queue.sv",
      "rtl/brc_miss.sv",
      "rtl/brc_top_ingress.sv",
      "rtl/brc_top_issue.sv",
      "rtl/brc_top_delay.sv",
      "rtl/brc_top_merge.sv",
      "rtl/brc_top_egress.sv",
      "rtl/brc_top.sv",
      "tb/brc_tb_ref.sv",
      "tb/brc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_way0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=queue",
      "+test=link",
      "+test=ecc",
      "+test=flush",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +seed=1",
      "+test=random +seed=1",
      "+test=table",
      "+test=registers,collisions"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/brc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/brc_way/config.mk",
    "sdc": [
      "constraints/brc_way.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
