s/\.enable      (load || (rotate && turn\[entry\])),/.enable      (load || (rotate \&\& next_turn[entry])),/
