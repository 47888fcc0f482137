{
  "top": "counter",
  "files": ["counter.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "macros": [],
  "bench": {
    "top": "counter_tb",
    "files": ["counter_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=count"]
  }
}
