{
  "top": "demod_slice",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sample_ram.sv",
    "build/eco/src/rtl/metric_ram.sv",
    "build/eco/src/rtl/llr_ram.sv",
    "build/eco/src/rtl/ahb_bridge.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/input_buffer.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/demod_control.sv",
    "build/eco/src/rtl/branch_tree.sv",
    "build/eco/src/rtl/demod_reference.sv",
    "build/eco/src/rtl/demod_schedule.sv",
    "build/eco/src/rtl/demod_lane.sv",
    "build/eco/src/rtl/demod_memory.sv",
    "build/eco/src/rtl/interleaver.sv",
    "build/eco/src/rtl/llr_unit.sv",
    "build/eco/src/rtl/state_registers.sv",
    "build/eco/src/rtl/demodulator.sv",
    "build/eco/src/rtl/decoder_select.sv",
    "build/eco/src/rtl/decoder_backward.sv",
    "build/eco/src/rtl/decoder_forward.sv",
    "build/eco/src/rtl/decoder_llr.sv",
    "build/eco/src/rtl/decoder_schedule.sv",
    "build/eco/src/rtl/output_packer.sv",
    "build/eco/src/rtl/decoder.sv",
    "build/eco/src/rtl/demod_slice.sv"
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
      "build/eco/src/tb/ahb_master.sv",
      "build/eco/src/tb/stream_source.sv",
      "build/eco/src/tb/stream_sink.sv",
      "build/eco/src/tb/demod_slice_tb.sv"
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
