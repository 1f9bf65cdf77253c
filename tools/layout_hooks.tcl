# Hooks of the layout tool for the flow's late stages

# repairs leave nets that neighbours could disturb as they are, because no limit asks for that
proc hook_clock_tree {} {
  set_signoff_parts -noise_cures 0
}
