# Layout G with the PSN widened into the opcode field
s/^`define SUMG_PSN  *43:20$/`define SUMG_PSN            44:20/
