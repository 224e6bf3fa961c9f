s/\.enable      (load),/.enable      (load || rotate),/
