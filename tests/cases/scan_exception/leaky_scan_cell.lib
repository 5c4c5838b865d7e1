library (leaky_scan_cell) {
  cell (SDFHx9_BAD) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!SI * !D) + (!SI * !SE)";
    }
  }
}
