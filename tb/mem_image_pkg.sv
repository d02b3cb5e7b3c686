// Preload images that the SRAM models copy in when the bench advances the load epoch.
package mem_image_pkg;

  int unsigned load_epoch = 0;

  logic [255:0] bucket_image [8][2][2][64];   // tile, port copy, SRAM (0 A, 1 B), word
  logic [63:0]  bitmap_image [8][2][128];     // tile, port copy, word
  logic [127:0] counter_image [8][256];       // tile, word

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
