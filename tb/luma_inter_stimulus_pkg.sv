// ============================================================================
// luma_inter_stimulus_pkg.sv : command stream generator of the testbench
// ============================================================================
package luma_inter_stimulus_pkg;
  import luma_inter_model_pkg::*;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct {
    bit [63:0] beat;
    int        tag;
  } command_t;

  typedef struct {
    int x;
    int y;
    int w;
    int h;
  } region_t;

  typedef struct {
    int intra;
    int explicit_uni;
    int explicit_bi;
    int angular;
    int list1_percent;
    int leaf_percent [5];
    int border_leaf_percent [5];
    bit inter_on_border_only;
    int quad;
    int binary;
    int eqt;
    int mv_local;
    int mv_palette;
    int mv_wide;
    int mv_outside;
    int local_range;
    int drop_percent;
    int refidx_max;
    bit noise;
  } policy_t;

  localparam int SPLIT_QUAD           = 0;
  localparam int SPLIT_HORIZONTAL     = 1;
  localparam int SPLIT_VERTICAL       = 2;
  localparam int SPLIT_EQT_HORIZONTAL = 3;
  localparam int SPLIT_EQT_VERTICAL   = 4;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic policy_t realistic_policy();
    policy_t p;
    p.intra                = 10;
    p.explicit_uni         = 40;
    p.explicit_bi          = 20;
    p.angular              = 30;
    p.list1_percent        = 30;
    p.leaf_percent         = '{100, 45, 35, 30, 10};
    p.border_leaf_percent  = '{100, 45, 35, 30, 10};
    p.inter_on_border_only = 1'b0;
    p.quad                 = 40;
    p.binary               = 40;
    p.eqt                  = 20;
    p.mv_local             = 70;
    p.mv_palette           = 20;
    p.mv_wide              = 10;
    p.mv_outside           = 0;
    p.local_range          = 24;
    p.drop_percent         = 15;
    p.refidx_max           = 3;
    p.noise                = 1'b1;
    return p;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int log2_of(int value);
    int result;
    result = 0;
    while ((1 << result) < value) result++;
    return result;
  endfunction

  function automatic region_t region(int x, int y, int w, int h);
    region_t r;
    r.x = x;
    r.y = y;
    r.w = w;
    r.h = h;
    return r;
  endfunction

  function automatic void random_buffers(output int l0_buffer [4], output int l1_buffer [4]);
    for (int k = 0; k < 4; k++) begin
      l0_buffer[k] = random_range(0, 15);
      l1_buffer[k] = random_range(0, 15);
    end
  endfunction

  function automatic model_list_t make_list(int mvx, int mvy, int refidx);
    model_list_t list;
    list.avail  = 1'b1;
    list.refidx = 2'(refidx);
    list.mvx    = 14'(clip(mvx, -8192, 8191));
    list.mvy    = 14'(clip(mvy, -8192, 8191));
    return list;
  endfunction

  function automatic void fixed_buffers(int l0, int l1, output int l0_buffer [4], output int l1_buffer [4]);
    for (int k = 0; k < 4; k++) begin
      l0_buffer[k] = (l0 + k) % BUFFERS;
      l1_buffer[k] = (l1 + k) % BUFFERS;
    end
  endfunction

  // ==========================================================================
  // Generator
  // ==========================================================================
  class command_generator;

    command_t      commands [$];
    command_t      captured [$];
    bit            capturing      = 1'b0;
    policy_t       policy;
    bit            coded [FIELD_ROWS][FIELD_COLUMNS];
    int            picture_width  = 8;
    int            picture_height = 8;
    region_t       leaves [$];
    model_motion_t palette [4];
    int            base_mvx [2];
    int            base_mvy [2];

    function new();
      policy = realistic_policy();
    endfunction

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    function void send(bit [63:0] beat, int tag = 0);
      command_t entry;
      entry.beat = beat;
      entry.tag  = tag;
      commands.push_back(entry);
      if (capturing) captured.push_back(entry);
    endfunction

    function bit [31:0] noise32();
      return policy.noise ? $urandom : 32'h0;
    endfunction

    function int pick(int weights [4]);
      int total;
      int draw;
      total = weights[0] + weights[1] + weights[2] + weights[3];
      draw  = random_range(0, total - 1);
      for (int k = 0; k < 4; k++) begin
        if (draw < weights[k]) return k;
        draw -= weights[k];
      end
      return 3;
    endfunction

    // ------------------------------------------------------------------------
    // Pictures
    // ------------------------------------------------------------------------
    function void new_picture(int width, int height, int l0_buffer [4], int l1_buffer [4]);
      send(picture_beat(width, height, l0_buffer, l1_buffer, 8'(noise32())));
      picture_width  = width;
      picture_height = height;
      foreach (coded[r, c]) coded[r][c] = 1'b0;
      for (int list = 0; list < 2; list++) begin
        base_mvx[list] = random_range(-64, 64) * 4;
        base_mvy[list] = random_range(-32, 32) * 4;
      end
      foreach (palette[k]) begin
        palette[k]    = MOTION_NONE;
        palette[k].l0 = local_list(0);
        palette[k].l1 = local_list(1);
      end
    endfunction

    function void new_random_picture(int width, int height);
      int l0_buffer [4];
      int l1_buffer [4];
      random_buffers(l0_buffer, l1_buffer);
      new_picture(width, height, l0_buffer, l1_buffer);
    endfunction

    // ------------------------------------------------------------------------
    // Motion vectors
    // ------------------------------------------------------------------------
    function model_list_t local_list(int list);
      return make_list(base_mvx[list] + random_range(-4 * policy.local_range, 4 * policy.local_range),
                       base_mvy[list] + random_range(-4 * policy.local_range, 4 * policy.local_range),
                       random_range(0, policy.refidx_max));
    endfunction

    // A window far outside the nearest edge, in one or both directions
    function model_list_t outside_list(int x8, int y8);
      int target_x;
      int target_y;
      int sides;
      sides    = random_range(1, 3);
      target_x = random_range(0, picture_width - 1);
      target_y = random_range(0, picture_height - 1);
      if (sides[0]) target_x = 8 * x8 < picture_width / 2 ? -random_range(16, 2000) : picture_width + random_range(16, 2000);
      if (sides[1]) target_y = 8 * y8 < picture_height / 2 ? -random_range(16, 2000) : picture_height + random_range(16, 2000);
      return make_list(4 * (target_x - 8 * x8) + random_range(0, 3), 4 * (target_y - 8 * y8) + random_range(0, 3),
                       random_range(0, policy.refidx_max));
    endfunction

    function model_list_t random_list(int list, int x8, int y8);
      int mode;
      mode = pick('{policy.mv_local, policy.mv_palette, policy.mv_wide, policy.mv_outside});
      case (mode)
        0: return local_list(list);
        1: return list == 0 ? palette[random_range(0, 3)].l0 : palette[random_range(0, 3)].l1;
        2: return make_list(random_range(-8192, 8191), random_range(-8192, 8191), random_range(0, policy.refidx_max));
        default: return outside_list(x8, y8);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Coding units
    // ------------------------------------------------------------------------
    function bit is_coded(int x, int y);
      if (x < 0 || y < 0 || x >= picture_width || y >= picture_height) return 1'b0;
      return coded[y / 4][x / 4];
    endfunction

    // Availability as the parser gives it, with some marks dropped at random
    function void angular_marks(region_t r, ref cu_fields_t cu);
      int w4;
      int h4;
      bit left;
      bit above;
      w4    = r.w / 4;
      h4    = r.h / 4;
      left  = 1'b1;
      above = 1'b1;
      for (int k = 0; k < h4; k++) left &= is_coded(r.x - 4, r.y + 4 * k);
      for (int k = 0; k < w4; k++) above &= is_coded(r.x + 4 * k, r.y - 4);
      cu.left_avail        = left;
      cu.above_avail       = above;
      cu.corner_avail      = is_coded(r.x - 4, r.y - 4);
      cu.below_left_count  = 0;
      cu.above_right_count = 0;
      // The below-left column is w4 entries long and the above-right row h4,
      // and a count field holds at most 31
      while (cu.below_left_count < w4 && cu.below_left_count < 31
             && is_coded(r.x - 4, r.y + 4 * (h4 + cu.below_left_count))) cu.below_left_count++;
      while (cu.above_right_count < h4 && cu.above_right_count < 31
             && is_coded(r.x + 4 * (w4 + cu.above_right_count), r.y - 4)) cu.above_right_count++;
      if (random_range(0, 99) < policy.drop_percent) cu.left_avail = 1'b0;
      if (random_range(0, 99) < policy.drop_percent) cu.above_avail = 1'b0;
      if (random_range(0, 99) < policy.drop_percent) cu.corner_avail = 1'b0;
      if (random_range(0, 99) < policy.drop_percent) cu.below_left_count = random_range(0, cu.below_left_count);
      if (random_range(0, 99) < policy.drop_percent) cu.above_right_count = random_range(0, cu.above_right_count);
    endfunction

    function void mark_coded(region_t r);
      for (int y = r.y; y < r.y + r.h; y += 4)
        for (int x = r.x; x < r.x + r.w; x += 4)
          if (x < picture_width && y < picture_height) coded[y / 4][x / 4] = 1'b1;
    endfunction

    function cu_fields_t cu_fields(region_t r, int kind);
      cu_fields_t cu;
      bit [31:0]  spare;
      spare                = noise32();
      cu.x8                = r.x / 8;
      cu.y8                = r.y / 8;
      cu.log2_width        = log2_of(r.w) - 3;
      cu.log2_height       = log2_of(r.h) - 3;
      cu.kind              = kind;
      cu.lists             = int'(spare[1:0]);
      cu.angular_index     = int'(spare[4:2]);
      cu.left_avail        = spare[5];
      cu.above_avail       = spare[6];
      cu.corner_avail      = spare[7];
      cu.below_left_count  = int'(spare[12:8]);
      cu.above_right_count = int'(spare[17:13]);
      return cu;
    endfunction

    // Explicit CU with its MOTION beats; tag marks the last beat
    function void send_explicit(region_t r, model_motion_t motion, int tag = 0);
      cu_fields_t cu;
      cu       = cu_fields(r, KIND_EXPLICIT);
      cu.lists = {motion.l1.avail, motion.l0.avail};
      send(cu_beat(cu, 20'(noise32())), cu.lists == 0 ? tag : 0);
      if (motion.l0.avail)
        send(motion_beat(motion.l0.mvx, motion.l0.mvy, motion.l0.refidx, noise32()), motion.l1.avail ? 0 : tag);
      if (motion.l1.avail)
        send(motion_beat(motion.l1.mvx, motion.l1.mvy, motion.l1.refidx, noise32()), tag);
      mark_coded(r);
    endfunction

    function void send_angular(region_t r, int angular_index = -1);
      cu_fields_t cu;
      cu = cu_fields(r, KIND_ANGULAR);
      angular_marks(r, cu);
      cu.angular_index = angular_index >= 0 ? angular_index : random_range(0, 7);
      send(cu_beat(cu, 20'(noise32())));
      mark_coded(r);
    endfunction

    function void send_plain(region_t r, int kind);
      cu_fields_t cu;
      cu = cu_fields(r, kind);
      if (kind == KIND_EXPLICIT) cu.lists = 0;
      send(cu_beat(cu, 20'(noise32())));
      mark_coded(r);
    endfunction

    function bit touches_border(region_t r);
      return r.x == 0 || r.y == 0 || r.x + r.w >= picture_width || r.y + r.h >= picture_height;
    endfunction

    function void send_leaf(region_t r);
      int            kind;
      model_motion_t motion;
      kind = pick('{policy.intra, policy.explicit_uni, policy.explicit_bi, policy.angular});
      if (policy.inter_on_border_only && !touches_border(r)) kind = 0;
      if (kind == 0) begin
        send_plain(r, KIND_INTRA);
        return;
      end
      if (kind == 3) begin
        send_angular(r);
        return;
      end
      motion = MOTION_NONE;
      if (kind == 2 || random_range(0, 99) >= policy.list1_percent) motion.l0 = random_list(0, r.x / 8, r.y / 8);
      if (kind == 2 || !motion.l0.avail) motion.l1 = random_list(1, r.x / 8, r.y / 8);
      send_explicit(r, motion);
    endfunction

    // ------------------------------------------------------------------------
    // Coding trees
    // ------------------------------------------------------------------------
    function int choose_split(region_t r, bit fits);
      int options [$];
      bit right_out;
      bit bottom_out;
      right_out  = r.x + r.w > picture_width;
      bottom_out = r.y + r.h > picture_height;
      if (!fits) begin
        if (r.w >= 16 && r.h >= 16) options.push_back(SPLIT_QUAD);
        if (bottom_out && r.h >= 16) options.push_back(SPLIT_HORIZONTAL);
        if (right_out && r.w >= 16) options.push_back(SPLIT_VERTICAL);
        if (right_out && bottom_out && r.w >= 16 && r.h >= 16) return SPLIT_QUAD;
        return options[random_range(0, options.size() - 1)];
      end
      for (int k = 0; k < policy.quad; k++)
        if (r.w >= 16 && r.h >= 16) options.push_back(SPLIT_QUAD);
      for (int k = 0; k < policy.binary; k++) begin
        if (r.h >= 16) options.push_back(SPLIT_HORIZONTAL);
        if (r.w >= 16) options.push_back(SPLIT_VERTICAL);
      end
      for (int k = 0; k < policy.eqt; k++) begin
        if (r.h >= 32 && r.w >= 16) options.push_back(SPLIT_EQT_HORIZONTAL);
        if (r.w >= 32 && r.h >= 16) options.push_back(SPLIT_EQT_VERTICAL);
      end
      if (options.size() == 0) return -1;
      return options[random_range(0, options.size() - 1)];
    endfunction

    function void plan_picture();
      region_t stack [$];
      leaves.delete();
      for (int ctu_y = 0; ctu_y < (picture_height + CTU_SIZE - 1) / CTU_SIZE; ctu_y++)
        for (int ctu_x = 0; ctu_x < (picture_width + CTU_SIZE - 1) / CTU_SIZE; ctu_x++) begin
          stack.push_back(region(CTU_SIZE * ctu_x, CTU_SIZE * ctu_y, CTU_SIZE, CTU_SIZE));
          while (stack.size() > 0) begin
            region_t r;
            region_t children [$];
            bit      fits;
            int      split;
            int      size_index;
            children.delete();
            r = stack.pop_back();
            if (r.x >= picture_width || r.y >= picture_height) continue;
            fits     = r.x + r.w <= picture_width && r.y + r.h <= picture_height;
            size_index = log2_of(r.w > r.h ? r.w : r.h) - 3;
            split      = -1;
            if (!fits) split = choose_split(r, 1'b0);
            else if (random_range(0, 99) >= (touches_border(r) ? policy.border_leaf_percent[size_index]
                                                                 : policy.leaf_percent[size_index]))
              split = choose_split(r, 1'b1);
            case (split)
              SPLIT_QUAD: begin
                children.push_back(region(r.x, r.y, r.w / 2, r.h / 2));
                children.push_back(region(r.x + r.w / 2, r.y, r.w / 2, r.h / 2));
                children.push_back(region(r.x, r.y + r.h / 2, r.w / 2, r.h / 2));
                children.push_back(region(r.x + r.w / 2, r.y + r.h / 2, r.w / 2, r.h / 2));
              end
              SPLIT_HORIZONTAL: begin
                children.push_back(region(r.x, r.y, r.w, r.h / 2));
                children.push_back(region(r.x, r.y + r.h / 2, r.w, r.h / 2));
              end
              SPLIT_VERTICAL: begin
                children.push_back(region(r.x, r.y, r.w / 2, r.h));
                children.push_back(region(r.x + r.w / 2, r.y, r.w / 2, r.h));
              end
              SPLIT_EQT_HORIZONTAL: begin
                children.push_back(region(r.x, r.y, r.w, r.h / 4));
                children.push_back(region(r.x, r.y + r.h / 4, r.w / 2, r.h / 2));
                children.push_back(region(r.x + r.w / 2, r.y + r.h / 4, r.w / 2, r.h / 2));
                children.push_back(region(r.x, r.y + 3 * r.h / 4, r.w, r.h / 4));
              end
              SPLIT_EQT_VERTICAL: begin
                children.push_back(region(r.x, r.y, r.w / 4, r.h));
                children.push_back(region(r.x + r.w / 4, r.y, r.w / 2, r.h / 2));
                children.push_back(region(r.x + r.w / 4, r.y + r.h / 2, r.w / 2, r.h / 2));
                children.push_back(region(r.x + 3 * r.w / 4, r.y, r.w / 4, r.h));
              end
              default: leaves.push_back(r);
            endcase
            for (int k = children.size() - 1; k >= 0; k--) stack.push_back(children[k]);
          end
        end
    endfunction

    function void code_picture();
      plan_picture();
      foreach (leaves[k]) send_leaf(leaves[k]);
    endfunction

    // ------------------------------------------------------------------------
    // Directed layouts
    // ------------------------------------------------------------------------
    // Every CTU of the picture split into 8x8 CUs by quad splits
    function void plan_small_leaves();
      policy_t saved;
      saved                 = policy;
      policy.leaf_percent   = '{100, 0, 0, 0, 0};
      policy.border_leaf_percent = '{100, 0, 0, 0, 0};
      policy.quad           = 1;
      policy.binary         = 0;
      policy.eqt            = 0;
      plan_picture();
      policy = saved;
    endfunction

    // Uni-predicted list 0 motion that puts the window of subblock (0, 0)
    // at (window_x, window_y), with a random phase
    function model_motion_t window_motion(region_t r, int window_x, int window_y, int refidx = 0);
      model_motion_t motion;
      motion    = MOTION_NONE;
      motion.l0 = make_list(4 * (window_x + 3 - r.x) + random_range(0, 3), 4 * (window_y + 3 - r.y) + random_range(0, 3), refidx);
      return motion;
    endfunction

    function model_motion_t window_motion_bi(region_t r, int window_x, int window_y);
      model_motion_t motion;
      motion    = window_motion(r, window_x, window_y);
      motion.l1 = make_list(4 * (window_x + 3 - r.x) + random_range(0, 3), 4 * (window_y + 3 - r.y) + random_range(0, 3), 0);
      return motion;
    endfunction

    // Bi-predicted motion with a window and reference of its own in each list
    function model_motion_t window_motion_pair(region_t r, int l0_x, int l0_y, int l0_refidx,
                                               int l1_x, int l1_y, int l1_refidx);
      model_motion_t motion;
      motion    = window_motion(r, l0_x, l0_y, l0_refidx);
      motion.l1 = make_list(4 * (l1_x + 3 - r.x) + random_range(0, 3), 4 * (l1_y + 3 - r.y) + random_range(0, 3), l1_refidx);
      return motion;
    endfunction

  endclass

endpackage
