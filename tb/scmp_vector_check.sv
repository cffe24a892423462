// Reference functions against the model's vectors, read at time 0
module scmp_vector_check;
  import scmp_tb_pkg::*;

  int error_count = 0;
  int checked = 0;
  bit done = 0;

  logic [127:0] crc_vectors [64];
  logic [71:0]  hsiao_vectors [64];
  logic [143:0] decode_vectors [64];
  logic [39:0]  blend_vectors [64];
  logic [63:0]  tile_vectors [20];

  function automatic void report(input string message);
    error_count++;
    scmp_tb_pkg::record_error("vectors", message);
    if (error_count <= 20) begin
      $display("ERROR %0t vectors: %s", $realtime, message);
    end
  endfunction

  // entries in a vector file, so that a short or missing file fails
  function automatic int count_entries(input string name);
    int file;
    int entries;
    string line;
    file = $fopen(name, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", name));
      return 0;
    end
    entries = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 1) != "//" && line[0] != "\n") begin
        entries++;
      end
    end
    $fclose(file);
    return entries;
  endfunction

  function automatic void expect_entries(input string name, input int wanted);
    int entries;
    entries = count_entries(name);
    if (entries != wanted) begin
      report($sformatf("%s holds %0d entries, expected %0d", name, entries, wanted));
    end
  endfunction

  initial begin
    hsiao_init();
    expect_entries("tests/cases/crc_vectors.hex", 64);
    expect_entries("tests/cases/hsiao_vectors.hex", 64);
    expect_entries("tests/cases/decode_vectors.hex", 64);
    expect_entries("tests/cases/blend_vectors.hex", 64);
    expect_entries("tests/cases/tile_crc_vectors.hex", 20);
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    $readmemh("tests/cases/hsiao_vectors.hex", hsiao_vectors);
    $readmemh("tests/cases/decode_vectors.hex", decode_vectors);
    $readmemh("tests/cases/blend_vectors.hex", blend_vectors);
    $readmemh("tests/cases/tile_crc_vectors.hex", tile_vectors);

    for (int index = 0; index < 64; index++) begin
      logic [31:0] state;
      state = crc32_step64(crc_vectors[index][95:64], crc_vectors[index][63:0]);
      if (state != crc_vectors[index][127:96]) begin
        report($sformatf("CRC entry %0d gives %h, expected %h", index, state, crc_vectors[index][127:96]));
      end
      checked++;
    end

    for (int index = 0; index < 64; index++) begin
      logic [7:0] check;
      check = hsiao_encode(hsiao_vectors[index][63:0]);
      if (check != hsiao_vectors[index][71:64]) begin
        report($sformatf("Hsiao entry %0d gives %h, expected %h", index, check, hsiao_vectors[index][71:64]));
      end
      checked++;
    end

    for (int index = 0; index < 64; index++) begin
      logic [63:0] corrected;
      logic [1:0] status;
      hsiao_decode(decode_vectors[index][63:0], decode_vectors[index][71:64], corrected, status);
      if (corrected != decode_vectors[index][135:72] || 8'(status) != decode_vectors[index][143:136]) begin
        report($sformatf("decode entry %0d gives %h status %0d, expected %h status %0d", index, corrected, status,
                         decode_vectors[index][135:72], decode_vectors[index][143:136]));
      end
      checked++;
    end

    for (int index = 0; index < 64; index++) begin
      logic [9:0] result;
      result = blend_component(blend_vectors[index][29:20], blend_vectors[index][19:10], blend_vectors[index][7:0]);
      if (result != blend_vectors[index][39:30]) begin
        report($sformatf("blend entry %0d gives %h, expected %h", index, result, blend_vectors[index][39:30]));
      end
      checked++;
    end

    for (int index = 0; index < 20; index++) begin
      logic [31:0] crc;
      crc = pattern_tile_crc(tile_vectors[index][31:0], (index < 16) ? 8192 : 6144);
      if (crc != tile_vectors[index][63:32]) begin
        report($sformatf("tile CRC entry %0d gives %h, expected %h", index, crc, tile_vectors[index][63:32]));
      end
      checked++;
    end
    $display("NOTE vectors: %0d entries checked, %0d mismatches", checked, error_count);
    done = 1;
  end

endmodule
