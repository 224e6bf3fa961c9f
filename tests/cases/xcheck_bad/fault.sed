# Drops the reset of one sticky status bit, which must leave an output unknown.
/sample_error_q <= 1'b0;/d
