# Trigger output left out of the sequencer's reset
s/^            trig_out <= 4'd0;$/            trig_out <= trig_out;/
