/^  PIN lane_valid$/,/^  END lane_valid$/s/RECT  23.328 113.856 23.352 113.94 ;/RECT  23.520 113.856 23.544 113.94 ;/
