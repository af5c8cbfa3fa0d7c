# drops the reset of the skid register's valid flop
/^      out_valid <= 1'b0;$/d
