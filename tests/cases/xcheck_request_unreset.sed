0,/requesting <= 1'b0;/{/requesting <= 1'b0;/d}
