{
  "top": "demod_slice",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_ram.sv",
    "rtl/metric_ram.sv",
    "rtl/llr_ram.sv",
    "rtl/ahb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/input_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/correlator.sv",
    "rtl/demod_control.sv",
    "rtl/branch_tree.sv",
    "rtl/demod_reference.sv",
    "rtl/demod_schedule.sv",
    "rtl/demod_lane.sv",
    "rtl/demod_memory.sv",
    "rtl/interleaver.sv",
    "rtl/llr_unit.sv",
    "rtl/state_registers.sv",
    "rtl/demodulator.sv",
    "rtl/decoder_select.sv",
    "rtl/decoder_backward.sv",
    "rtl/decoder_forward.sv",
    "rtl/decoder_llr.sv",
    "rtl/decoder_schedule.sv",
    "rtl/output_packer.sv",
    "rtl/decoder.sv",
    "rtl/demod_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_slice_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/demod_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lengths",
      "+test=iterations",
      "+test=framing",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=crossing",
      "+test=noise",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
