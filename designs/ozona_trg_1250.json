{
  "top": "ozona_trg",
  "files": [
    "build/eco/tree/rtl/ozona_pkg.sv",
    "build/eco/tree/rtl/ozona_ahb_slave.sv",
    "build/eco/tree/rtl/ozona_bridge_hclk.sv",
    "build/eco/tree/rtl/ozona_bridge_qtr.sv",
    "build/eco/tree/rtl/ozona_clock_gate.sv",
    "build/eco/tree/rtl/ozona_clock_mux.sv",
    "build/eco/tree/rtl/ozona_clocks.sv",
    "build/eco/tree/rtl/ozona_crc16_payload.sv",
    "build/eco/tree/rtl/ozona_crc16_step.sv",
    "build/eco/tree/rtl/ozona_demapper.sv",
    "build/eco/tree/rtl/ozona_deskew.sv",
    "build/eco/tree/rtl/ozona_deskew_control.sv",
    "build/eco/tree/rtl/ozona_deskew_ram.sv",
    "build/eco/tree/rtl/ozona_deskew_writer.sv",
    "build/eco/tree/rtl/ozona_event_queue.sv",
    "build/eco/tree/rtl/ozona_fe_enable_hold.sv",
    "build/eco/tree/rtl/ozona_fe_loss_counter.sv",
    "build/eco/tree/rtl/ozona_framer.sv",
    "build/eco/tree/rtl/ozona_front_end.sv",
    "build/eco/tree/rtl/ozona_half_slots.sv",
    "build/eco/tree/rtl/ozona_header_parser.sv",
    "build/eco/tree/rtl/ozona_input_reg.sv",
    "build/eco/tree/rtl/ozona_lane_merge.sv",
    "build/eco/tree/rtl/ozona_matcher.sv",
    "build/eco/tree/rtl/ozona_payload_window.sv",
    "build/eco/tree/rtl/ozona_phase_tracker.sv",
    "build/eco/tree/rtl/ozona_record_banks.sv",
    "build/eco/tree/rtl/ozona_record_builder.sv",
    "build/eco/tree/rtl/ozona_record_ram.sv",
    "build/eco/tree/rtl/ozona_record_reader.sv",
    "build/eco/tree/rtl/ozona_record_skid.sv",
    "build/eco/tree/rtl/ozona_record_writer.sv",
    "build/eco/tree/rtl/ozona_records.sv",
    "build/eco/tree/rtl/ozona_registers.sv",
    "build/eco/tree/rtl/ozona_reset_sync.sv",
    "build/eco/tree/rtl/ozona_row_reader.sv",
    "build/eco/tree/rtl/ozona_sequencer.sv",
    "build/eco/tree/rtl/ozona_symbol_decoder.sv",
    "build/eco/tree/rtl/ozona_sync_bit.sv",
    "build/eco/tree/rtl/ozona_timebase.sv",
    "build/eco/tree/rtl/ozona_trg.sv",
    "build/eco/tree/rtl/ozona_trigger.sv",
    "build/eco/tree/rtl/ozona_trigger_release.sv"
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
      "build/eco/tree/tb/ozona_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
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
  "model": "build/eco/tree/model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/settings.tcl",
    "sdc": [
      "constraints/1250/func.sdc"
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
