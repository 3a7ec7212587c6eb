# Abstract without pin est_data[5]
/^  PIN est_data\[5\]$/,/^  END est_data\[5\]$/d
