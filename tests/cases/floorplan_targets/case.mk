# Floorplan target self-test

# Faults that must be reported, the bank's because it is measured with its fill left in
FLOORPLAN_SELFTEST_FAULTS := snoop_bank/utilization snoop_slice/channel/north snoop_slice/field/cells \
  snoop_slice/field/signal_wires
