# Tie the D input of u_state.f2[0] to 0
s/\.D(n2)/.D(1'b0)/
