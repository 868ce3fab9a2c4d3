{
  "top": "ozona_trg",
  "files": [
    "rtl/ozona_pkg.sv",
    "rtl/ozona_ahb_slave.sv",
    "rtl/ozona_bridge_hclk.sv",
    "rtl/ozona_bridge_qtr.sv",
    "rtl/ozona_clock_gate.sv",
    "rtl/ozona_clock_mux.sv",
    "rtl/ozona_clocks.sv",
    "rtl/ozona_crc16_payload.sv",
    "rtl/ozona_crc16_step.sv",
    "rtl/ozona_demapper.sv",
    "rtl/ozona_deskew.sv",
    "rtl/ozona_deskew_control.sv",
    "rtl/ozona_deskew_ram.sv",
    "rtl/ozona_deskew_writer.sv",
    "rtl/ozona_event_queue.sv",
    "rtl/ozona_fe_enable_hold.sv",
    "rtl/ozona_fe_loss_counter.sv",
    "rtl/ozona_framer.sv",
    "rtl/ozona_front_end.sv",
    "rtl/ozona_half_slots.sv",
    "rtl/ozona_header_parser.sv",
    "rtl/ozona_input_reg.sv",
    "rtl/ozona_lane_merge.sv",
    "rtl/ozona_matcher.sv",
    "rtl/ozona_payload_window.sv",
    "rtl/ozona_phase_tracker.sv",
    "rtl/ozona_record_banks.sv",
    "rtl/ozona_record_builder.sv",
    "rtl/ozona_record_ram.sv",
    "rtl/ozona_record_reader.sv",
    "rtl/ozona_record_skid.sv",
    "rtl/ozona_record_writer.sv",
    "rtl/ozona_records.sv",
    "rtl/ozona_registers.sv",
    "rtl/ozona_reset_sync.sv",
    "rtl/ozona_row_reader.sv",
    "rtl/ozona_sequencer.sv",
    "rtl/ozona_symbol_decoder.sv",
    "rtl/ozona_sync_bit.sv",
    "rtl/ozona_timebase.sv",
    "rtl/ozona_trg.sv",
    "rtl/ozona_trigger.sv",
    "rtl/ozona_trigger_release.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_samp",
      "period_ns": 0.94118,
      "target_ns": 0.94118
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
      "tb/ozona_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=sync_loss",
      "+test=skew",
      "+test=latency",
      "+test=review_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
