// Rosendale-LTC shared definitions

// Summary layouts
`define SUM_LAYOUT_BIT      63

// layout G (bit 63 = 0): every summary except a tracked read request
`define SUMG_TRACKED        62
`define SUMG_K              61:52
`define SUMG_OPCODE         51:44
`define SUMG_PSN            43:20
`define SUMG_HITS           19:14
`define SUMG_KIND           13:12
`define SUMG_ERROR          11:8
`define SUMG_SYNDROME       7:0

// layout R (bit 63 = 1): tracked, error-free RDMA read request
`define SUMR_K              62:53
`define SUMR_PSN            52:29
`define SUMR_HITS           28:23
`define SUMR_LENGTH         22:0

// Summary kinds (layout G)
`define KIND_DATA           2'd0
`define KIND_FLOW_CONTROL   2'd1
`define KIND_LOSS           2'd2

// Error classes
`define ERR_NONE            4'd0
`define ERR_ICRC            4'd1
`define ERR_VCRC            4'd2
`define ERR_LENGTH          4'd3
`define ERR_HEADER          4'd4
`define ERR_CREDIT          4'd5
`define ERR_LPCRC           4'd6
`define ERR_FCTBS           4'd7
`define ERR_DELINEATION     4'd8
`define ERR_LOSS            4'd9
`define ERR_CLASSES         10

// Register access to a domain in reset or that does not answer
`define REG_DROPPED_VALUE   32'hDEAD_0000
