// Reference model of the store engine: command framing, descriptor rules, walk and swizzle
package store_engine_ref;

  localparam int SECTOR_BYTES = 32;
  localparam int SMEM_BYTES = 1 << 18;
  localparam longint ADDRESS_MASK = (64'd1 << 49) - 1;

  typedef bit [127:0] beat_t;
  typedef bit [5:0][127:0] command_beats_t;

  typedef struct packed {
    bit [48:0] global_base;
    bit [17:0] smem_base;
    bit [15:0] barrier_id;
    bit [2:0]  elem_log2;
    bit [2:0]  dims;
    bit [1:0]  swizzle;
  } header_t;

  typedef struct packed {
    bit [31:0] size;
    bit [39:0] stride;
    bit [31:0] origin;
    bit [7:0]  box_minus_one;
  } dimension_t;

  // One issued sector: its shared-memory read and its L2 write
  typedef struct packed {
    bit [17:0]  read_addr;
    bit [48:0]  addr;
    bit [31:0]  strobe;
    bit [255:0] data;
    bit [5:0]   count;
  } sector_t;

  // Beat fields
  function automatic header_t decode_header(beat_t beat);
    header_t h;
    h.global_base = beat[48:0];
    h.smem_base = beat[66:49];
    h.barrier_id = beat[82:67];
    h.elem_log2 = beat[85:83];
    h.dims = beat[88:86];
    h.swizzle = beat[90:89];
    return h;
  endfunction

  function automatic dimension_t decode_dimension(beat_t beat);
    dimension_t d;
    d.size = beat[31:0];
    d.stride = beat[71:32];
    d.origin = beat[103:72];
    d.box_minus_one = beat[111:104];
    return d;
  endfunction

  // Logical shared-memory byte address to the address at which the SM stored it
  function automatic bit [17:0] swizzle_address(bit [17:0] logical, bit [1:0] mode);
    bit [17:0] physical;
    physical = logical;
    case (mode)
      2'd1: physical[4] = logical[4] ^ logical[7];
      2'd2: physical[5:4] = logical[5:4] ^ logical[8:7];
      2'd3: physical[6:4] = logical[6:4] ^ logical[9:7];
      default: ;
    endcase
    return physical;
  endfunction

  class shared_memory;
    bit [7:0] bytes [SMEM_BYTES];

    function bit [255:0] read_sector(bit [17:0] addr);
      bit [255:0] data;
      int base;
      base = int'({addr[17:5], 5'd0});
      for (int b = 0; b < SECTOR_BYTES; b++)
        data[8*b +: 8] = bytes[base + b];
      return data;
    endfunction

    function bit [7:0] logical_byte(bit [17:0] logical, bit [1:0] mode);
      return bytes[swizzle_address(logical, mode)];
    endfunction
  endclass

  // What a command is expected to do
  class command_outcome;
    bit [15:0] barrier_id;
    bit        error;
    bit        descriptor_error;
    bit        framing_error;
    longint    bytes;
    longint    walk_sectors;
    sector_t   sectors[$];
  endclass

  // Descriptor rules for a well-framed command
  function automatic bit descriptor_malformed(header_t h, dimension_t [4:0] dim);
    bit [39:0] origin_bytes;
    bit [12:0] box_bytes;
    if (h.elem_log2 > 4 || h.dims == 0 || h.dims > 5)
      return 1;
    if (h.global_base[4:0] != 0 || h.smem_base[4:0] != 0)
      return 1;
    for (int k = 1; k < 5; k++)
      if (k < h.dims && dim[k].stride[4:0] != 0)
        return 1;
    origin_bytes = {8'd0, dim[0].origin} << h.elem_log2;
    if (origin_bytes[4:0] != 0)
      return 1;
    box_bytes = (13'(dim[0].box_minus_one) + 13'd1) << h.elem_log2;
    if (box_bytes[4:0] != 0)
      return 1;
    return 0;
  endfunction

  // The walk of a well-framed command over the shared-memory image
  function automatic command_outcome predict_command(command_beats_t beats, shared_memory memory);
    command_outcome outcome;
    header_t h;
    dimension_t [4:0] dim;
    longint box [5];
    longint size [5];
    longint stride [5];
    longint origin [5];
    longint coord [5];
    longint index [5];
    longint row_sectors;
    longint rest;
    longint address;
    bit [17:0] logical;
    bit in_bounds;
    int first_byte;
    int last_byte;
    sector_t sector;

    outcome = new;
    h = decode_header(beats[0]);
    outcome.barrier_id = h.barrier_id;
    for (int k = 0; k < 5; k++)
      dim[k] = decode_dimension(beats[k + 1]);

    if (descriptor_malformed(h, dim)) begin
      outcome.error = 1;
      outcome.descriptor_error = 1;
      return outcome;
    end

    // Unused dimensions take size 1, stride 0, origin 0 and box 1
    for (int k = 0; k < 5; k++) begin
      if (k < h.dims) begin
        box[k] = longint'(dim[k].box_minus_one) + 1;
        size[k] = longint'(dim[k].size);
        stride[k] = longint'(dim[k].stride);
        origin[k] = longint'(signed'(dim[k].origin));
      end else begin
        box[k] = 1;
        size[k] = 1;
        stride[k] = 0;
        origin[k] = 0;
      end
    end
    stride[0] = longint'(1) << h.elem_log2;

    row_sectors = (box[0] << h.elem_log2) / SECTOR_BYTES;
    outcome.walk_sectors = row_sectors * box[1] * box[2] * box[3] * box[4];

    for (longint n = 0; n < outcome.walk_sectors; n++) begin
      index[0] = ((n % row_sectors) * SECTOR_BYTES) >> h.elem_log2;
      rest = n / row_sectors;
      for (int k = 1; k < 5; k++) begin
        index[k] = rest % box[k];
        rest = rest / box[k];
      end
      for (int k = 0; k < 5; k++)
        coord[k] = origin[k] + index[k];

      in_bounds = 1;
      for (int k = 1; k < 5; k++)
        if (coord[k] < 0 || coord[k] >= size[k])
          in_bounds = 0;

      // Dimension 0 is clipped per element
      first_byte = -1;
      last_byte = -1;
      if (in_bounds) begin
        for (int b = 0; b < SECTOR_BYTES; b++) begin
          longint element;
          element = coord[0] + (b >> h.elem_log2);
          if (element >= 0 && element < size[0]) begin
            if (first_byte < 0)
              first_byte = b;
            last_byte = b;
          end
        end
      end
      if (first_byte < 0)
        continue;

      address = longint'(h.global_base);
      for (int k = 0; k < 5; k++)
        address = address + coord[k] * stride[k];

      logical = h.smem_base + 18'(SECTOR_BYTES * n);
      sector = '0;
      sector.addr = 49'(address & ADDRESS_MASK);
      sector.read_addr = swizzle_address(logical, h.swizzle) & ~18'h1f;
      for (int b = first_byte; b <= last_byte; b++) begin
        sector.strobe[b] = 1'b1;
        sector.data[8*b +: 8] = memory.logical_byte(logical + 18'(b), h.swizzle);
      end
      sector.count = 6'(last_byte - first_byte + 1);
      outcome.bytes += sector.count;
      outcome.sectors.push_back(sector);
    end
    return outcome;
  endfunction

  // Framing of the beat stream of one lane
  class framed_command;
    command_beats_t beats;
    int             count;
    bit             malformed;
  endclass

  class command_framer;
    bit            open;
    framed_command current;
    framed_command closed[$];
    int            discarded;

    function void reset();
      open = 0;
      current = null;
    endfunction

    // Feeds one transferred beat; closed and discarded tell what it ended.
    // A header that finds no free table entry is discarded, and so are the
    // beats after it up to the next first.
    function void take(bit first, bit last, beat_t data, bit no_entry = 0);
      closed.delete();
      discarded = 0;
      if (first) begin
        if (open) begin
          current.malformed = 1;
          closed.push_back(current);
          open = 0;
        end
        if (no_entry) begin
          discarded = 1;
          return;
        end
        current = new;
        current.beats = '0;
        current.beats[0] = data;
        current.count = 1;
        open = 1;
        if (last) begin
          current.malformed = 1;
          closed.push_back(current);
          open = 0;
        end
      end else if (!open) begin
        discarded = 1;
      end else begin
        current.beats[current.count] = data;
        current.count++;
        if (last || current.count == 6) begin
          current.malformed = !(last && current.count == 6);
          closed.push_back(current);
          open = 0;
        end
      end
    endfunction
  endclass

  function automatic command_outcome predict(framed_command command, shared_memory memory);
    command_outcome outcome;
    if (command.malformed) begin
      outcome = new;
      outcome.barrier_id = decode_header(command.beats[0]).barrier_id;
      outcome.error = 1;
      outcome.framing_error = 1;
      return outcome;
    end
    return predict_command(command.beats, memory);
  endfunction

endpackage
