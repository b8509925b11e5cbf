{
  "top": "shiso_ckpt",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.94118, "target_ns": 0.94118},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/ckpt_model.py",
  "macros": ["ckpt_lane", "fakeregfile_128x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/shiso_ckpt.mk", "sdc": ["constraints/shiso_ckpt.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
