{
  "top": "ozona_trg",
  "files": [
    "build/w25/tree/rtl/ozona_pkg.sv",
    "build/w25/tree/rtl/ozona_ahb_slave.sv",
    "build/w25/tree/rtl/ozona_bridge_hclk.sv",
    "build/w25/tree/rtl/ozona_bridge_qtr.sv",
    "build/w25/tree/rtl/ozona_clock_gate.sv",
    "build/w25/tree/rtl/ozona_clock_mux.sv",
    "build/w25/tree/rtl/ozona_clocks.sv",
    "build/w25/tree/rtl/ozona_crc16_payload.sv",
    "build/w25/tree/rtl/ozona_crc16_step.sv",
    "build/w25/tree/rtl/ozona_demapper.sv",
    "build/w25/tree/rtl/ozona_deskew.sv",
    "build/w25/tree/rtl/ozona_deskew_control.sv",
    "build/w25/tree/rtl/ozona_deskew_ram.sv",
    "build/w25/tree/rtl/ozona_deskew_writer.sv",
    "build/w25/tree/rtl/ozona_event_queue.sv",
    "build/w25/tree/rtl/ozona_fe_enable_hold.sv",
    "build/w25/tree/rtl/ozona_fe_loss_counter.sv",
    "build/w25/tree/rtl/ozona_framer.sv",
    "build/w25/tree/rtl/ozona_front_end.sv",
    "build/w25/tree/rtl/ozona_half_slots.sv",
    "build/w25/tree/rtl/ozona_header_parser.sv",
    "build/w25/tree/rtl/ozona_input_reg.sv",
    "build/w25/tree/rtl/ozona_lane_merge.sv",
    "build/w25/tree/rtl/ozona_matcher.sv",
    "build/w25/tree/rtl/ozona_payload_window.sv",
    "build/w25/tree/rtl/ozona_phase_tracker.sv",
    "build/w25/tree/rtl/ozona_record_banks.sv",
    "build/w25/tree/rtl/ozona_record_builder.sv",
    "build/w25/tree/rtl/ozona_record_ram.sv",
    "build/w25/tree/rtl/ozona_record_reader.sv",
    "build/w25/tree/rtl/ozona_record_skid.sv",
    "build/w25/tree/rtl/ozona_record_writer.sv",
    "build/w25/tree/rtl/ozona_records.sv",
    "build/w25/tree/rtl/ozona_registers.sv",
    "build/w25/tree/rtl/ozona_reset_sync.sv",
    "build/w25/tree/rtl/ozona_row_reader.sv",
    "build/w25/tree/rtl/ozona_sequencer.sv",
    "build/w25/tree/rtl/ozona_symbol_decoder.sv",
    "build/w25/tree/rtl/ozona_sync_bit.sv",
    "build/w25/tree/rtl/ozona_timebase.sv",
    "build/w25/tree/rtl/ozona_trg.sv",
    "build/w25/tree/rtl/ozona_trigger.sv",
    "build/w25/tree/rtl/ozona_trigger_release.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ozona_tb",
    "files": [
      "build/w25/tree/tb/ozona_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco",
      "tests/cases/w21",
      "tests/cases/w24",
      "tests/cases/w25"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_acq",
      "+test=reset_ahb",
      "+test=div_sync",
      "+test=match_header",
      "+test=match_window",
      "+test=sequence",
      "+test=banks",
      "+test=sync_loss +cases=tests/cases/w25",
      "+test=skew +cases=tests/cases/w24",
      "+test=latency",
      "+test=review_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/w25/tree/model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivative/settings.tcl",
    "sdc": [
      "constraints/w128/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_gsym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
