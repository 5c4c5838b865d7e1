# Top RTL with the fail flags of the voxel banks left unconnected
s/(bist_fail\[11:8\])/()/
