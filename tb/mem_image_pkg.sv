// Preload images that the SRAM models copy in when the bench advances the load epoch.
package mem_image_pkg;

  int unsigned load_epoch = 0;

  logic [255:0] bucket_image [8][2][2][64];   // tile, port copy, SRAM (0 A, 1 B), word
  logic [63:0]  bitmap_image [8][2][128];     // tile, port copy, word
  logic [127:0] counter_image [8][256];       // tile, word

  // LOAD ACCOUNTING
  // Each memory counts its load under its role, so that the bench can see every role
  // loaded exactly once and no instance name left unmatched.
  localparam int ROLES_PER_TILE = 7;
  localparam int ROLE_BITMAP = 4;
  localparam int ROLE_COUNTER = 6;

  int unsigned role_loads [8 * ROLES_PER_TILE];
  int unsigned unmatched_loads = 0;

  function automatic int bucket_role(int copy, int bank);
    return 2 * copy + bank;
  endfunction

  function automatic string role_name(int role);
    case (role % ROLES_PER_TILE)
      0: return "bucket A copy 0";
      1: return "bucket B copy 0";
      2: return "bucket A copy 1";
      3: return "bucket B copy 1";
      4: return "bitmap copy 0";
      5: return "bitmap copy 1";
      default: return "counter";
    endcase
  endfunction

  function automatic void count_load(int tile, int role);
    if (tile >= 0 && tile < 8)
      role_loads[tile * ROLES_PER_TILE + role]++;
    else
      unmatched_loads++;
  endfunction

  // ROLE FROM INSTANCE PATH
  // The tile number is the first digit after the last "tile" that has one within three
  // characters; the memory is named by its wrapper instance (u_bucket_a0 and so on).
  function automatic int tile_of(string path);
    int tile = -1;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "tile") begin
        for (int j = i + 4; j < i + 7 && j < path.len(); j++) begin
          if (path[j] >= "0" && path[j] <= "9") begin
            tile = int'(path[j]) - int'("0");
            break;
          end
        end
      end
    end
    return tile;
  endfunction

  function automatic bit path_has(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

endpackage
