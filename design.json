{
  "top": "huasco_tile",
  "files": [
    "rtl/huasco_pkg.sv",
    "rtl/core_adc_rx.sv",
    "rtl/core_decode.sv",
    "rtl/core_fetch.sv",
    "rtl/core_issue.sv",
    "rtl/core_mu.sv",
    "rtl/core_vfu.sv",
    "rtl/core_vfu_buffer.sv",
    "rtl/core_vfu_lane.sv",
    "rtl/core_vfu_multiplier.sv",
    "rtl/core_xbar_in.sv",
    "rtl/core_xbar_out.sv",
    "rtl/huasco_clock_gate.sv",
    "rtl/huasco_core.sv",
    "rtl/huasco_reset_sync.sv",
    "rtl/huasco_sram_bank.sv",
    "rtl/huasco_sram_imem.sv",
    "rtl/huasco_sram_rf128.sv",
    "rtl/huasco_sram_rf64.sv",
    "rtl/huasco_sync.sv",
    "rtl/tile_config.sv",
    "rtl/tile_net_dma.sv",
    "rtl/tile_net_dma_receive.sv",
    "rtl/tile_net_dma_send.sv",
    "rtl/tile_net_rx.sv",
    "rtl/tile_net_tx.sv",
    "rtl/tile_smem_bank.sv",
    "rtl/huasco_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "adc0_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "adc1_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "huasco_tile_tb",
    "files": [
      "tb/huasco_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=network",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_array",
      "+test=array_errors",
      "+test=review",
      "+test=review2",
      "+test=buffer",
      "+test=random",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/huasco_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/huasco_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mvm_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A. Ankit et al., PUMA: A Programmable Ultra-efficient Memristor-based Accelerator for Machine Learning Inference, ASPLOS 2019, sections 3 and 4"
    ]
  }
}
