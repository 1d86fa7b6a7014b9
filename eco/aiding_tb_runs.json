[
  "+test=aid_workload",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=aid_core_reset",
  "+test=aid_axi_reset",
  "+test=aid_first",
  "+test=malformed",
  "+test=disable",
  "+test=aid_axi",
  "+test=long",
  "+test=aid_step",
  "+test=toggle"
]
