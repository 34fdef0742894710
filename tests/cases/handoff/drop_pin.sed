# Removes the pin seg_data[3] from the block's LEF abstract
/^  PIN seg_data\[3\]$/,/^  END seg_data\[3\]$/d
