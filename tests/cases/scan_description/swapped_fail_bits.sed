# Top RTL with the fail flags of the voxel and rulebook banks swapped
s/(bist_fail\[11:8\])/(bist_fail[15:12 swap])/
s/(bist_fail\[15:12\])/(bist_fail[11:8])/
s/(bist_fail\[15:12 swap\])/(bist_fail[15:12])/
