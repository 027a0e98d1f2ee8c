`timescale 1ns/1ps

package maluku_fsi_scene;

  localparam int SCENE_WORDS = 1 << 17;
  localparam int EXPECT_WORDS = 1 << 14;
  localparam int TABLE_WORDS = 64;
  localparam int SEGMENT_WORDS = 111;

  // CASE DATA
  logic [63:0] scene [SCENE_WORDS];
  logic [63:0] expect_words [EXPECT_WORDS];
  logic [63:0] sine_words [4096];
  longint sine [4096];

  // LASER STATE
  longint unsigned laser_phase [2];  // 48 bits, 2^32 to the turn
  longint unsigned laser_step_size [2];  // 32 bits

  // LOADING
  function automatic void clear_case();
    for (int i = 0; i < SCENE_WORDS; i++) scene[i] = '0;
    for (int i = 0; i < EXPECT_WORDS; i++) expect_words[i] = '0;
  endfunction

  // The file's digit count is not fixed, so a negative entry is sign-extended from the
  // narrowest common width that holds it, and the whole table is then held to its formula.
  function automatic string load_sine(string path);
    for (int k = 0; k < 4096; k++) sine_words[k] = '0;
    $readmemh(path, sine_words);
    for (int k = 0; k < 4096; k++) begin
      logic [63:0] word = sine_words[k];
      longint value;
      real exact = 2047.0 * $sin(2.0 * 3.14159265358979323846 * k / 4096.0);
      longint wanted = longint'(exact);
      if (word < 64'h800) value = longint'(word);
      else if (word < 64'h1000) value = longint'(word) - 64'sh1000;
      else if (word < 64'h1_0000) value = longint'(word) - 64'sh1_0000;
      else if (word < 64'h1_0000_0000) value = longint'(word) - 64'sh1_0000_0000;
      else value = longint'(word);
      if (value != wanted)
        return $sformatf("%s: SINE[%0d] reads %0d, expected %0d", path, k, value, wanted);
      sine[k] = value;
    end
    return "";
  endfunction

  function automatic void load_scene(string path);
    $readmemh(path, scene);
  endfunction

  function automatic void load_expect(string path);
    $readmemh(path, expect_words);
  endfunction

  // SCENE FIELDS
  function automatic int segment_count();
    return int'(scene[0]);
  endfunction

  function automatic logic [31:0] table_word(int index);
    return scene[1 + index][31:0];
  endfunction

  function automatic int segment_base(int segment);
    return 1 + TABLE_WORDS + SEGMENT_WORDS * segment;
  endfunction

  function automatic bit segment_trigger(int segment);
    return scene[segment_base(segment)][0];
  endfunction

  function automatic int segment_run_after(int segment);
    return int'(scene[segment_base(segment)][2:1]);
  endfunction

  function automatic longint segment_total(int segment);
    return longint'(scene[segment_base(segment) + 1]);
  endfunction

  function automatic longint segment_active(int segment);
    return longint'(scene[segment_base(segment) + 2]);
  endfunction

  // EXPECT FIELDS
  function automatic int expect_count();
    return int'(expect_words[0]);
  endfunction

  function automatic logic [63:0] expect_result(int index);
    return expect_words[1 + index];
  endfunction

  // Counter order: DROP_SHORT, DROP_BUSY, DROP_STOP, SWEEP_SEQ
  function automatic int expect_counter(int index);
    return int'(expect_words[1 + expect_count() + index][15:0]);
  endfunction

  // SAMPLES
  function automatic void segment_start(int segment);
    int base = segment_base(segment);
    for (int laser = 0; laser < 2; laser++) begin
      laser_phase[laser] = 64'h4000_0000;
      laser_step_size[laser] = {32'd0, scene[base + 3 + 6 * laser][31:0]};
    end
  endfunction

  function automatic void segment_advance(int segment, longint sample);
    int base = segment_base(segment);
    if (sample < segment_active(segment) - 1) begin
      for (int laser = 0; laser < 2; laser++) begin
        logic [31:0] chirp = scene[base + 4 + 6 * laser][31:0];
        laser_phase[laser] = (laser_phase[laser] + laser_step_size[laser]) & 64'hFFFF_FFFF_FFFF;
        laser_step_size[laser] = (laser_step_size[laser] + {32'd0, chirp}) & 64'hFFFF_FFFF;
      end
    end
  endfunction

  function automatic logic [13:0] saturate(longint value);
    if (value > 64'sd8191) return 14'h1FFF;
    if (value < -64'sd8192) return 14'h2000;
    return value[13:0];
  endfunction

  function automatic logic [83:0] sample_set(int segment);
    int base = segment_base(segment);
    logic [83:0] set = '0;
    for (int laser = 0; laser < 2; laser++) begin
      int field = base + 3 + 6 * laser;
      longint unsigned phase = laser_phase[laser];
      longint amplitude_ref = longint'(scene[field + 2]);
      longint reference = longint'(scene[field + 3]) + ((amplitude_ref * sine[12'(phase >> 20)]) >>> 11);
      longint fiber [2];
      fiber[0] = longint'(scene[field + 4]);
      fiber[1] = longint'(scene[field + 5]);
      for (int t = 0; t < 32; t++) begin
        longint unsigned ratio = (laser != 0) ? {48'd0, scene[base + 47 + t][31:16]} : {48'd0, scene[base + 47 + t][15:0]};
        longint unsigned offset = (laser != 0) ? {52'd0, scene[base + 79 + t][27:16]} : {52'd0, scene[base + 79 + t][11:0]};
        logic [11:0] index = 12'(((phase * ratio) >> 36) + offset);
        fiber[t >> 4] += (longint'(scene[base + 15 + t]) * sine[index]) >>> 11;
      end
      set[42 * laser +: 14] = saturate(reference);
      set[42 * laser + 14 +: 14] = saturate(fiber[0]);
      set[42 * laser + 28 +: 14] = saturate(fiber[1]);
    end
    return set;
  endfunction

endpackage
