package ceq_pkg;

  // subscriber queues per partition, set from the first synthesis
  localparam int QUEUES = 24;

  localparam int PARTITIONS = 4;
  localparam int SLOTS = 1024;
  localparam int ENTRIES = 1024;
  localparam int BUCKETS = 256;

  function automatic logic [7:0] bucket_of(input logic [4:0] queue, input logic [31:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24] ^ {3'b000, queue};
  endfunction

endpackage
