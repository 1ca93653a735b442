// Encapsulation table bench

`timescale 1ns/1ps

package encap_bench;

  import encap_pkg::*;
  import encap_model::*;

  // register map
  localparam bit [15:0] REG_VERSION = 16'h0000;
  localparam bit [15:0] REG_CTRL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_COMMAND = 16'h000C;
  localparam bit [15:0] REG_ARG_LENGTH = 16'h0010;
  localparam bit [15:0] REG_ARG_OLD = 16'h0014;
  localparam bit [15:0] REG_ARG_ID = 16'h0018;
  localparam bit [15:0] REG_ARG_DESC = 16'h001C;
  localparam bit [15:0] REG_RESULT = 16'h0020;
  localparam bit [15:0] REG_ERROR = 16'h0024;
  localparam bit [15:0] REG_COUNT0 = 16'h0030;
  localparam bit [15:0] REG_MBIST_CTRL = 16'h0040;
  localparam bit [15:0] REG_MBIST_STATUS = 16'h0044;
  localparam bit [15:0] REG_MBIST_FAIL0 = 16'h0048;
  localparam bit [15:0] REG_MBIST_FAIL1 = 16'h004C;
  localparam bit [15:0] REG_STAGING = 16'h0100;
  localparam bit [31:0] VERSION_VALUE = 32'h454E_0001;

  // STATUS bits
  localparam int ST_INIT_DONE = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_MBIST_RUNNING = 2;
  localparam int ST_QUEUE_EMPTY = 5;

  // pipe latencies and reset limits
  localparam int RESOLVE_LATENCY = 4;
  localparam int FETCH_LATENCY = 5;
  // rst_n reaches the ports through the reset synchronizer, so they may
  // still accept and answer at rising edges up to this many periods after
  // it asserts.
  localparam int RESET_GRACE = 4;
  localparam int FETCH_REOPEN = 8;
  // The register port may still show an acknowledge at this many clk_reg
  // rising edges into its own reset.
  localparam int REG_RESET_ACK_EDGES = 4;

  // initialization after a core reset or the memory test
  localparam int INIT_LIMIT = 300;
  // Clearing the descriptor macros writes 256 rows one a cycle, so no
  // initialization can end sooner.
  localparam int INIT_SHORTEST = DESC_ROWS;

  // March C- operations a row
  localparam int MARCH_OPERATIONS = 10;

  // unbound ID for misses
  localparam int UNBOUND_ID = 1000;

  // port checking modes
  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int SETTLING = 2;
  localparam int UNTIL_RISE = 3;

  // parked handles sit in slots of 16 cycles by due time
  localparam int PARK_SLOTS = 512;

  typedef struct {
    bit [19:0] handle;
    bit hit;
    bit drop;
    int target;
    longint due;
  } packet_t;

  typedef struct {
    int id;
    longint accepted;
    int token;
  } resolve_request_t;

  typedef struct {
    bit [19:0] handle;
    longint accepted;
    bit known;
    bit [7:0] length;
    bit [TEMPLATE_BITS-1:0] template;
  } fetch_request_t;

  class table_bench;

    virtual encap_pins pins;
    real period_ns;

    function new(virtual encap_pins bench_pins);
      pins = bench_pins;
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.833;
      end
    endfunction

    table_model model;
    bit verbose;
    string test_name;
    int errors;
    longint cycle;

    // ------------------------------------------------------------------
    // reporting

    function void fail(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function void note(string text);
      $display("[%0d] %s", cycle, text);
    endfunction

    // ------------------------------------------------------------------
    // traffic engine state
    bit resolve_on [SLICES];
    bit fetch_on [SLICES];
    int resolve_script [SLICES][$];
    int id_span;
    int id_choices [$];
    int choice_percent;
    int any_id_percent;
    int fixed_target;
    int delay_max;
    int park_percent;
    int park_min;
    int park_max;
    int drop_percent;
    int hold_hits;
    int hold_misses;

    resolve_request_t resolve_pending [SLICES][$];
    fetch_request_t fetch_pending [SLICES][$];
    packet_t fetch_queue [SLICES][$];
    packet_t parked [PARK_SLOTS][$];
    int parked_total;
    packet_t held [$];
    bit fetch_current_hit [SLICES];
    bit resolve_taken [SLICES];
    bit fetch_taken [SLICES];

    // port checking
    int resolve_mode;
    int resolve_next_mode;
    longint resolve_switch;
    int fetch_mode;
    int fetch_next_mode;
    longint fetch_switch;
    bit in_reset;
    bit reset_closed;
    int reset_count;
    int reset_phase_bins [8];
    int reset_open_edges;
    bit enable_watch;
    int enable_edge;
    longint reset_release_cycle;
    longint first_fetch_after_reset [SLICES];
    int fetch_accept_edge [SLICES];
    longint fetch_rise;
    int resolve_low_run [SLICES];
    int fetch_low_run [SLICES];
    longint resolve_lows [SLICES];
    longint resolve_last_low [SLICES];
    longint fetch_last_low [SLICES];
    longint fetch_lows [SLICES];
    bit resolve_unbroken;
    bit fetch_unbroken;
    longint checked_slab_writes;
    longint checked_descriptor_writes;

    // figures
    int resolve_latency_max;
    int fetch_latency_max;
    bit window_open;
    bit measuring;
    longint window_cycles;
    longint window_resolves [SLICES];
    longint window_fetches [SLICES];
    longint window_starved [SLICES];
    longint total_resolves;
    longint total_fetches;
    longint total_drops;
    longint total_misses;

    task set_resolve_mode(int mode, int delay);
      resolve_mode = delay == 0 ? mode : SETTLING;
      resolve_next_mode = mode;
      resolve_switch = cycle + delay;
    endtask

    task set_fetch_mode(int mode, int delay);
      fetch_mode = delay == 0 ? mode : SETTLING;
      fetch_next_mode = mode;
      fetch_switch = cycle + delay;
    endtask

    function int choose_id();
      if (id_choices.size() > 0 && int'($urandom_range(99)) < choice_percent) begin
        return id_choices[$urandom_range(id_choices.size() - 1)];
      end
      if (int'($urandom_range(99)) < any_id_percent) begin
        return int'($urandom_range(IDS - 1));
      end
      return int'($urandom_range(id_span - 1));
    endfunction

    // Send a new handle to a fetch port other than its own, the shorter of two
    // random choices, after a random delay.
    function void route(bit [19:0] handle, bit hit, int source);
      packet_t packet;
      packet.handle = handle;
      packet.hit = hit;
      packet.drop = !hit || int'($urandom_range(99)) < drop_percent;
      if (hit && hold_hits > 0) begin
        hold_hits--;
        packet.target = -1;
        held.push_back(packet);
        return;
      end
      if (!hit && hold_misses > 0) begin
        hold_misses--;
        packet.target = -1;
        held.push_back(packet);
        return;
      end
      if (fixed_target >= 0) begin
        packet.target = fixed_target;
      end else begin
        int first;
        int second;
        first = (source + 1 + int'($urandom_range(SLICES - 2))) % SLICES;
        second = (source + 1 + int'($urandom_range(SLICES - 2))) % SLICES;
        packet.target = fetch_queue[second].size() < fetch_queue[first].size() ? second : first;
      end
      if (int'($urandom_range(99)) < park_percent) begin
        packet.due = cycle + longint'($urandom_range(park_max, park_min));
        parked[int'((packet.due / 16) % PARK_SLOTS)].push_back(packet);
        parked_total++;
      end else begin
        packet.due = cycle + longint'($urandom_range(delay_max));
        fetch_queue[packet.target].push_back(packet);
      end
    endfunction

    function void unpark();
      int slot;
      slot = int'((cycle / 16) % PARK_SLOTS);
      while (parked[slot].size() > 0) begin
        packet_t packet;
        packet = parked[slot].pop_front();
        fetch_queue[packet.target].push_back(packet);
        parked_total--;
      end
    endfunction

    // Move held handles to fetch ports: a fixed one, or spread over all.
    function void release_held(int count, int target);
      for (int index = 0; index < count && held.size() > 0; index++) begin
        packet_t packet;
        packet = held.pop_front();
        packet.target = target >= 0 ? target : int'($urandom_range(SLICES - 1));
        packet.due = cycle;
        fetch_queue[packet.target].push_back(packet);
      end
    endfunction

    function int packets_out();
      int total;
      total = parked_total;
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        total += fetch_queue[pipe].size() + fetch_pending[pipe].size() + resolve_pending[pipe].size();
        total += int'(pins.fetch_req_valid[pipe] && !fetch_taken[pipe]);
      end
      return total;
    endfunction

    // ------------------------------------------------------------------
    // traffic engine, one step each falling pins.clk edge

    task take_resolve_response(int pipe);
      if (pins.resolve_rsp_valid[pipe]) begin
        resolve_request_t request;
        string problem;
        int latency;
        if (resolve_pending[pipe].size() == 0) begin
          fail($sformatf("resolve %0d responded with no request", pipe));
          return;
        end
        request = resolve_pending[pipe].pop_front();
        latency = int'(cycle - request.accepted);
        if (latency > resolve_latency_max) begin
          resolve_latency_max = latency;
        end
        if (latency != RESOLVE_LATENCY) begin
          fail($sformatf("resolve %0d latency %0d", pipe, latency));
        end
        problem = model.check_resolve(pipe, request.id, request.token, pins.resolve_rsp_hit[pipe], pins.resolve_rsp_handle[pipe]);
        if (problem != "") begin
          fail($sformatf("resolve %0d: %s", pipe, problem));
        end
        if (!pins.resolve_rsp_hit[pipe]) begin
          total_misses++;
        end
        route(pins.resolve_rsp_handle[pipe], pins.resolve_rsp_hit[pipe], pipe);
      end else if (resolve_pending[pipe].size() > 0 && cycle - resolve_pending[pipe][0].accepted > RESOLVE_LATENCY + 4) begin
        fail($sformatf("resolve %0d gave no response for ID %0d", pipe, resolve_pending[pipe][0].id));
        void'(resolve_pending[pipe].pop_front());
      end
    endtask

    task take_fetch_response(int pipe);
      if (pins.fetch_rsp_valid[pipe]) begin
        fetch_request_t request;
        int latency;
        if (fetch_pending[pipe].size() == 0) begin
          fail($sformatf("fetch %0d responded with no request", pipe));
          return;
        end
        request = fetch_pending[pipe].pop_front();
        latency = int'(cycle - request.accepted);
        if (latency > fetch_latency_max) begin
          fetch_latency_max = latency;
        end
        if (latency != FETCH_LATENCY) begin
          fail($sformatf("fetch %0d latency %0d", pipe, latency));
        end
        if (!request.known) begin
          fail($sformatf("fetch %0d of handle 0x%05h whose template is unknown", pipe, request.handle));
        end else if (pins.fetch_rsp_length[pipe] != request.length) begin
          fail($sformatf("fetch %0d handle 0x%05h length %0d, expected %0d", pipe, request.handle, pins.fetch_rsp_length[pipe], request.length));
        end else if (pins.fetch_rsp_template[pipe] != request.template) begin
          int byte_index;
          byte_index = 0;
          while (byte_index < MAX_LENGTH && pins.fetch_rsp_template[pipe][8 * byte_index +: 8] == request.template[8 * byte_index +: 8]) begin
            byte_index++;
          end
          fail($sformatf("fetch %0d handle 0x%05h byte %0d is 0x%02h, expected 0x%02h", pipe, request.handle, byte_index,
                         pins.fetch_rsp_template[pipe][8 * byte_index +: 8], request.template[8 * byte_index +: 8]));
        end
      end else if (fetch_pending[pipe].size() > 0 && cycle - fetch_pending[pipe][0].accepted > FETCH_LATENCY + 4) begin
        fail($sformatf("fetch %0d gave no response for handle 0x%05h", pipe, fetch_pending[pipe][0].handle));
        void'(fetch_pending[pipe].pop_front());
      end
    endtask

    task drive_resolve(int pipe);
      if (pins.resolve_req_valid[pipe] && !resolve_taken[pipe]) begin
        return;
      end
      pins.resolve_req_valid[pipe] = 1'b0;
      resolve_taken[pipe] = 1'b0;
      if (resolve_script[pipe].size() > 0) begin
        pins.resolve_req_valid[pipe] = 1'b1;
        pins.resolve_req_id[pipe] = ID_BITS'(resolve_script[pipe][0]);
      end else if (resolve_on[pipe]) begin
        pins.resolve_req_valid[pipe] = 1'b1;
        pins.resolve_req_id[pipe] = ID_BITS'(choose_id());
      end
    endtask

    task drive_fetch(int pipe);
      if (pins.fetch_req_valid[pipe] && !fetch_taken[pipe]) begin
        return;
      end
      pins.fetch_req_valid[pipe] = 1'b0;
      fetch_taken[pipe] = 1'b0;
      if (!fetch_on[pipe]) begin
        return;
      end
      for (int index = 0; index < 4 && index < fetch_queue[pipe].size(); index++) begin
        if (fetch_queue[pipe][index].due <= cycle) begin
          pins.fetch_req_valid[pipe] = 1'b1;
          pins.fetch_req_drop[pipe] = fetch_queue[pipe][index].drop;
          pins.fetch_req_handle[pipe] = fetch_queue[pipe][index].handle;
          fetch_current_hit[pipe] = fetch_queue[pipe][index].hit;
          fetch_queue[pipe].delete(index);
          break;
        end
      end
    endtask

    // ready in each mode: closed never, open except one cycle a bus write
    task watch_resolve_ready(int pipe);
      if (resolve_mode == CLOSED && pins.resolve_req_ready[pipe]) begin
        fail($sformatf("resolve %0d ready while it must be closed", pipe));
      end
      if (resolve_mode == OPEN && !pins.resolve_req_ready[pipe]) begin
        if (resolve_low_run[pipe] == 0 && resolve_last_low[pipe] >= 0 && cycle - resolve_last_low[pipe] < BCAST_INTERVAL) begin
          fail($sformatf("resolve %0d ready low twice within %0d cycles", pipe, cycle - resolve_last_low[pipe]));
        end
        resolve_last_low[pipe] = cycle;
        resolve_low_run[pipe]++;
        resolve_lows[pipe]++;
        if (resolve_low_run[pipe] == 2) begin
          fail($sformatf("resolve %0d ready low for more than one cycle", pipe));
        end
      end else begin
        resolve_low_run[pipe] = 0;
      end
    endtask

    task watch_fetch_ready(int pipe);
      if (fetch_mode == CLOSED && pins.fetch_req_ready[pipe]) begin
        fail($sformatf("fetch %0d ready while it must be closed", pipe));
      end
      if (fetch_mode == UNTIL_RISE && pins.fetch_req_ready[pipe]) begin
        fetch_rise = cycle;
        set_fetch_mode(SETTLING, 1_000_000);
      end
      if (fetch_mode == OPEN && !pins.fetch_req_ready[pipe]) begin
        if (fetch_low_run[pipe] == 0 && fetch_last_low[pipe] >= 0 && cycle - fetch_last_low[pipe] < BCAST_INTERVAL) begin
          fail($sformatf("fetch %0d ready low twice within %0d cycles", pipe, cycle - fetch_last_low[pipe]));
        end
        fetch_last_low[pipe] = cycle;
        fetch_low_run[pipe]++;
        fetch_lows[pipe]++;
        if (fetch_low_run[pipe] == 2) begin
          fail($sformatf("fetch %0d ready low for more than one cycle", pipe));
        end
      end else begin
        fetch_low_run[pipe] = 0;
      end
    endtask

    task accept_resolve(int pipe);
      watch_resolve_ready(pipe);
      if (pins.resolve_req_valid[pipe] && pins.resolve_req_ready[pipe]) begin
        resolve_request_t request;
        request.id = int'(pins.resolve_req_id[pipe]);
        request.accepted = cycle;
        request.token = model.token();
        resolve_pending[pipe].push_back(request);
        resolve_taken[pipe] = 1'b1;
        if (resolve_script[pipe].size() > 0) begin
          void'(resolve_script[pipe].pop_front());
        end
        total_resolves++;
        if (window_open) begin
          window_resolves[pipe]++;
        end
      end
    endtask

    task accept_fetch(int pipe);
      watch_fetch_ready(pipe);
      if (window_open && !pins.fetch_req_valid[pipe]) begin
        window_starved[pipe]++;
      end
      if (pins.fetch_req_valid[pipe] && pins.fetch_req_ready[pipe]) begin
        fetch_accept_edge[pipe] = pins.clk_edges + 1;
        if (first_fetch_after_reset[pipe] < 0) begin
          first_fetch_after_reset[pipe] = cycle;
        end
        if (!pins.fetch_req_drop[pipe]) begin
          fetch_request_t request;
          request.handle = pins.fetch_req_handle[pipe];
          request.accepted = cycle;
          request.known = model.expected_fetch(pins.fetch_req_handle[pipe], request.length, request.template);
          fetch_pending[pipe].push_back(request);
          total_fetches++;
        end else begin
          total_drops++;
        end
        model.retire(pins.fetch_req_handle[pipe], fetch_current_hit[pipe]);
        fetch_taken[pipe] = 1'b1;
        if (window_open) begin
          window_fetches[pipe]++;
        end
      end
    endtask

    // Outputs are taken at the falling edge, where they hold the value that the
    // next rising edge samples, and inputs change there too.
    task engine();
      forever begin
        @(negedge pins.clk);
        cycle++;
        model.update(cycle);
        if (window_open) begin
          window_cycles++;
        end
        if (resolve_mode == SETTLING && cycle >= resolve_switch) begin
          resolve_mode = resolve_next_mode;
        end
        if (fetch_mode == SETTLING && cycle >= fetch_switch) begin
          fetch_mode = fetch_next_mode;
        end
        if (resolve_mode != OPEN) begin
          resolve_unbroken = 1'b0;
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            resolve_last_low[pipe] = -1;
          end
        end
        if (fetch_mode != OPEN) begin
          fetch_unbroken = 1'b0;
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            fetch_last_low[pipe] = -1;
          end
        end

        // Judge the coming rising edge by its time after the assertion, so
        // that the grace is the same at any phase of rst_n against clk.
        if (!pins.rst_n) begin
          if (!in_reset) begin
            in_reset = 1'b1;
            reset_closed = 1'b0;
          end
          if (!reset_closed && pins.last_edge_ns + period_ns - pins.reset_asserted_ns > RESET_GRACE * period_ns + 0.002) begin
            reset_closed = 1'b1;
            set_resolve_mode(CLOSED, 0);
            set_fetch_mode(CLOSED, 0);
            if (pins.reset_asserted_ns > 0.0) begin
              reset_count++;
              reset_phase_bins[int'($floor(pins.reset_phase_ns / period_ns * 8.0)) % 8]++;
            end
          end
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            if (reset_closed && (pins.resolve_rsp_valid[pipe] || pins.fetch_rsp_valid[pipe])) begin
              fail($sformatf("pipe %0d responded more than %0d cycles into a core reset", pipe, RESET_GRACE));
            end
            resolve_pending[pipe].delete();
            fetch_pending[pipe].delete();
          end
        end else if (in_reset) begin
          in_reset = 1'b0;
          reset_release_cycle = cycle;
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            first_fetch_after_reset[pipe] = -1;
          end
          set_fetch_mode(OPEN, FETCH_REOPEN + 1);
        end

        // responses, then new requests
        if (pins.rst_n) begin
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            take_resolve_response(pipe);
            take_fetch_response(pipe);
          end
        end
        if (cycle % 16 == 0) begin
          unpark();
        end
        for (int pipe = 0; pipe < SLICES; pipe++) begin
          drive_resolve(pipe);
          drive_fetch(pipe);
        end

        // Readies are taken a little after the inputs change, once the
        // design has settled, and hold until the rising edge.
        #0.010;
        for (int pipe = 0; pipe < SLICES; pipe++) begin
          accept_resolve(pipe);
          accept_fetch(pipe);
        end

        // note the first edge with a resolve port ready, when asked
        if (enable_watch) begin
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            if (enable_watch && pins.resolve_req_ready[pipe]) begin
              enable_edge = pins.clk_edges + 1;
              enable_watch = 1'b0;
            end
          end
        end

        // note the latest edge into a reset at which a port was still ready
        if (in_reset && pins.reset_asserted_ns > 0.0) begin
          for (int pipe = 0; pipe < SLICES; pipe++) begin
            if (pins.resolve_req_ready[pipe] || pins.fetch_req_ready[pipe]) begin
              int edge_index;
              edge_index = int'($ceil((pins.last_edge_ns + period_ns - pins.reset_asserted_ns) / period_ns - 0.002));
              if (edge_index > reset_open_edges) begin
                reset_open_edges = edge_index;
              end
            end
          end
        end
      end
    endtask

    // Compare bus-write cycles seen on the ports with the writes the model
    // predicts, over any stretch in which the ports stayed open.
    task checkpoint_ready();
      longint slab_writes;
      longint descriptor_writes;
      slab_writes = model.slab_writes - checked_slab_writes;
      descriptor_writes = model.descriptor_writes - checked_descriptor_writes;
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        if (resolve_unbroken && resolve_lows[pipe] != descriptor_writes) begin
          fail($sformatf("resolve %0d ready was low %0d cycles for %0d descriptor writes", pipe, resolve_lows[pipe], descriptor_writes));
        end
        if (fetch_unbroken && fetch_lows[pipe] != slab_writes) begin
          fail($sformatf("fetch %0d ready was low %0d cycles for %0d slab writes", pipe, fetch_lows[pipe], slab_writes));
        end
        resolve_lows[pipe] = 0;
        fetch_lows[pipe] = 0;
      end
      checked_slab_writes = model.slab_writes;
      checked_descriptor_writes = model.descriptor_writes;
      resolve_unbroken = resolve_mode == OPEN;
      fetch_unbroken = fetch_mode == OPEN;
    endtask

    // ------------------------------------------------------------------
    // register port

    task wait_cycles(int count);
      repeat (count) @(negedge pins.clk);
    endtask

    task wait_reg_cycles(int count);
      repeat (count) @(negedge pins.clk_reg);
    endtask

    // cycle and clk edge at which the last request rose
    longint request_cycle;
    int request_edge;

    // clk_reg rising edges from the last request to its acknowledge
    int ack_edges;

    // Whether reg_ack was taken high at a clk_reg rising edge after the
    // request. Taking it at the edge that raised it would mean that the
    // sample raced the port.
    function bit acknowledged(int raised_edge);
      if (!pins.ack_seen || pins.reg_edges <= raised_edge) begin
        return 1'b0;
      end
      if (pins.ack_rise_edge >= pins.reg_edges) begin
        fail($sformatf("reg_ack taken at clk_reg edge %0d, the edge that raised it", pins.reg_edges));
      end
      return 1'b1;
    endfunction

    // Four-phase transfer, driven on the falling pins.clk_reg edge. reg_ack
    // and reg_rdata are taken at the rising edge before it.
    // A read carries random write data, which the port must ignore.
    task reg_transfer(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data, input bit now = 1'b0);
      int rises;
      int waited;
      int raised_edge;
      if (!now) begin
        @(negedge pins.clk_reg);
      end
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = write ? data : $urandom();
      pins.reg_req = 1'b1;
      request_cycle = cycle;
      request_edge = pins.clk_edges;
      raised_edge = pins.reg_edges;
      rises = pins.ack_rises;
      waited = 0;
      do begin
        @(negedge pins.clk_reg);
        waited++;
      end while (!acknowledged(raised_edge) && waited < 1000);
      if (!pins.ack_seen) begin
        fail($sformatf("no reg_ack for address 0x%04h", address));
      end
      ack_edges = pins.reg_edges - raised_edge;
      read_data = pins.rdata_seen;
      pins.reg_req = 1'b0;
      waited = 0;
      do begin
        @(negedge pins.clk_reg);
        waited++;
      end while (pins.ack_seen && waited < 1000);
      if (pins.ack_seen) begin
        fail($sformatf("reg_ack stuck high for address 0x%04h", address));
      end
      if (pins.ack_rises - rises != 1) begin
        fail($sformatf("%0d acknowledges for one transfer to 0x%04h", pins.ack_rises - rises, address));
      end
    endtask

    task write_reg(bit [15:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_transfer(1'b1, address, data, ignored);
    endtask

    task read_reg(bit [15:0] address, output bit [31:0] data);
      reg_transfer(1'b0, address, 32'd0, data);
    endtask

    task expect_reg(bit [15:0] address, bit [31:0] mask, bit [31:0] value, string name);
      bit [31:0] data;
      read_reg(address, data);
      if ((data & mask) != (value & mask)) begin
        fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
      end
    endtask

    task expect_error();
      expect_reg(REG_ERROR, 32'h1F, model.error, "ERROR");
    endtask

    task clear_error();
      write_reg(REG_ERROR, 32'h1F);
      model.error = '0;
      expect_error();
    endtask

    task expect_counts();
      for (int index = 0; index < EPOCHS; index++) begin
        expect_reg(REG_COUNT0 + 16'(4 * index), 32'hFFFF_FFFF, 32'(model.counts[index]), $sformatf("COUNT%0d", index));
      end
    endtask

    // STATUS while idle; QUEUE_EMPTY only where the model is sure of it
    task expect_idle_status();
      bit [31:0] mask;
      int queue_state;
      mask = 32'h1FF;
      model.settle(cycle);
      queue_state = model.queue_state(cycle);
      if (queue_state == 2) begin
        mask[ST_QUEUE_EMPTY] = 1'b0;
      end
      if (verbose) begin
        note($sformatf("model epoch %0d, queue%s", model.epoch, model.queue_text()));
      end
      expect_reg(REG_STATUS, mask, model.idle_status(), "STATUS");
    endtask

    task wait_status(int bit_index, bit value, int limit, string name);
      bit [31:0] status;
      longint start;
      start = cycle;
      do begin
        read_reg(REG_STATUS, status);
        if (verbose && (cycle - start) % 20000 < 40 && cycle - start > 40) begin
          bit [31:0] counts [EPOCHS];
          for (int index = 0; index < EPOCHS; index++) begin
            read_reg(REG_COUNT0 + 16'(4 * index), counts[index]);
          end
          note($sformatf("waiting for %s, STATUS 0x%08h, counts %0d %0d %0d %0d, model %0d %0d %0d %0d, %0d handles out",
                         name, status, counts[0], counts[1], counts[2], counts[3],
                         model.counts[0], model.counts[1], model.counts[2], model.counts[3], packets_out()));
        end
      end while (status[bit_index] != value && cycle - start < limit);
      if (status[bit_index] != value) begin
        fail($sformatf("timed out waiting for %s, STATUS 0x%08h", name, status));
      end
    endtask

    // Reads after a core reset: zero while the core initializes, then data.
    // Only reads that start before the shortest possible initialization are
    // held to zero.
    task reads_during_init(longint released, string name);
      bit [31:0] data;
      bit up;
      int reads;
      int early_reads;
      up = 1'b0;
      reads = 0;
      early_reads = 0;
      while (!up && cycle - released < INIT_LIMIT + 200) begin
        bit [15:0] address;
        address = reads % 2 == 0 ? REG_VERSION : REG_STATUS;
        read_reg(address, data);
        reads++;
        if (request_cycle - released < INIT_SHORTEST) begin
          early_reads++;
          if (data != 0) begin
            fail($sformatf("%s: read of 0x%04h started %0d cycles after the reset gave 0x%08h, expected 0", name, address,
                           request_cycle - released, data));
          end
        end else if (address == REG_VERSION && data != 0 && data != VERSION_VALUE) begin
          fail($sformatf("%s: VERSION read 0x%08h during initialization", name, data));
        end
        if (address == REG_STATUS && data[ST_INIT_DONE]) begin
          up = 1'b1;
          // Allow for the reset synchronizer, the crossing of INIT_DONE and
          // the read of VERSION in between.
          if (request_cycle - released > INIT_LIMIT + 64) begin
            fail($sformatf("%s: INIT_DONE first read %0d cycles after the reset", name, request_cycle - released));
          end
        end
      end
      if (!up) begin
        fail($sformatf("%s: no INIT_DONE within %0d cycles", name, cycle - released));
      end
      if (early_reads < 2) begin
        fail($sformatf("%s: only %0d reads checked during initialization", name, early_reads));
      end
      expect_reg(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, $sformatf("VERSION after INIT_DONE, %s", name));
      if (verbose) begin
        note($sformatf("%s: %0d reads during initialization, %0d held to zero", name, reads, early_reads));
      end
    endtask

    task set_ctrl(bit [31:0] value);
      bit change;
      change = value[0] != model.resolve_enable;
      if (change) begin
        set_resolve_mode(SETTLING, 1_000_000);
      end
      void'(model.write_ctrl(value));
      write_reg(REG_CTRL, value);
      if (change) begin
        set_resolve_mode(model.resolve_enable ? OPEN : CLOSED, 32);
      end
      expect_reg(REG_CTRL, 32'h3, model.ctrl(), "CTRL");
    endtask

    // ------------------------------------------------------------------
    // commands

    task write_args(int length, bit replace, int old_length, int old_base);
      model.arg_length = 32'(length);
      model.arg_old = {replace, 12'd0, 8'(old_length), 11'(old_base)};
      write_reg(REG_ARG_LENGTH, model.arg_length);
      write_reg(REG_ARG_OLD, model.arg_old);
    endtask

    // Loads a random template of the given length into the staging buffer.
    task load_template(int length);
      for (int word = 0; word < (length + 3) / 4; word++) begin
        bit [31:0] data;
        data = $urandom();
        write_reg(REG_STAGING + 16'(4 * word), data);
        model.write_staging(word, data);
      end
    endtask

    task run_command(int opcode, output bit [31:0] result);
      string problem;
      checkpoint_ready();
      void'(model.begin_command(cycle, opcode, 1'b0));
      if (verbose) begin
        note($sformatf("command %0d: length %0d, old 0x%08h, ID %0d, descriptor 0x%08h", opcode,
                       model.arg_length, model.arg_old, model.arg_id, model.arg_desc));
      end
      window_open = measuring;
      write_reg(REG_COMMAND, 32'(opcode));
      wait_status(ST_BUSY, 1'b0, 200_000, "the command to finish");
      window_open = 1'b0;
      wait_cycles(8);
      read_reg(REG_RESULT, result);
      if (verbose) begin
        note($sformatf("command %0d done, RESULT 0x%08h, epoch %0d, queue %0d", opcode, result, model.epoch, model.queue.size()));
      end
      problem = model.end_command(result);
      if (problem != "") begin
        fail(problem);
      end
      expect_error();
    endtask

    task commit(int length, bit replace, int old_length, int old_base, output int base);
      bit [31:0] result;
      load_template(length);
      write_args(length, replace, old_length, old_base);
      run_command(CMD_COMMIT, result);
      base = result[31] ? int'(result[10:0]) : -1;
    endtask

    task bind_id(int id, bit [31:0] descriptor);
      bit [31:0] result;
      model.arg_id = 32'(id);
      model.arg_desc = descriptor;
      write_reg(REG_ARG_ID, model.arg_id);
      write_reg(REG_ARG_DESC, model.arg_desc);
      run_command(CMD_BIND, result);
    endtask

    task release_run(int length, int base);
      bit [31:0] result;
      write_args(int'(model.arg_length[7:0]), 1'b0, length, base);
      run_command(CMD_RELEASE, result);
    endtask

    // Replaces the template that an ID uses with a new one of a new length.
    task replace_template(int id, int length, output int base);
      bit [31:0] descriptor;
      descriptor = model.descriptors[id];
      commit(length, 1'b1, int'(descriptor[DESC_LEN_LSB +: LEN_BITS]), int'(descriptor[DESC_BASE_LSB +: SLAB_BITS]), base);
    endtask

    // ------------------------------------------------------------------
    // resets and start-up

    task assert_core_reset();
      // Stamp the assertion here as well, because a monitor that runs on a
      // clk edge in the same time step could otherwise read the last one.
      pins.reset_asserted_ns = $realtime;
      pins.reset_phase_ns = $realtime - pins.last_edge_ns;
      pins.rst_n = 1'b0;
      model.core_reset();
      set_resolve_mode(SETTLING, 1_000_000);
      set_fetch_mode(SETTLING, 1_000_000);
    endtask

    // A run may power on again after traffic, so the core reset goes through
    // assert_core_reset, which takes the pipe ports out of the ready checks.
    task power_on();
      longint released;
      assert_core_reset();
      pins.rst_reg_n = 1'b0;
      wait_cycles(24);
      @(negedge pins.clk_reg);
      pins.rst_reg_n = 1'b1;
      @(negedge pins.clk);
      pins.rst_n = 1'b1;
      released = cycle;
      pins.ack_watch = 1'b1;
      reads_during_init(released, "power-on");
      expect_idle_status();
      expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL");
      expect_error();
      checkpoint_ready();
    endtask

    // Waits until every handle out in the pipes, except held ones, has retired.
    task drain(int limit);
      longint start;
      start = cycle;
      while (packets_out() > 0 && cycle - start < limit) begin
        wait_cycles(16);
      end
      if (packets_out() > 0) begin
        fail($sformatf("%0d handles still out after %0d cycles", packets_out(), limit));
      end
      wait_cycles(16);
    endtask

    task traffic(bit enable);
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        resolve_on[pipe] = enable;
        fetch_on[pipe] = 1'b1;
      end
    endtask

    task resolve_once(int pipe, int id);
      resolve_script[pipe].push_back(id);
      wait_cycles(RESOLVE_LATENCY + 4);
    endtask

    // templates and IDs bound to them
    int template_base [$];
    int template_length [$];

    task add_template(int length);
      int base;
      commit(length, 1'b0, 0, 0, base);
      if (base < 0) begin
        fail($sformatf("no space for a template of %0d bytes", length));
        return;
      end
      template_base.push_back(base);
      template_length.push_back(length);
    endtask

    task bind_to_template(int id, int index);
      bind_id(id, make_descriptor(template_length[index], template_base[index]));
    endtask

    // ------------------------------------------------------------------
    // memory test

    longint mbist_cycles;

    // Starts the memory test; returns whether it ran, with the fail bits.
    task mbist_run(bit expect_start, output bit [47:0] fail_bits, output bit passed);
      bit [31:0] data;
      bit allowed;
      longint start;
      longint requested;
      longint shortest;
      realtime started;
      realtime finished;
      allowed = model.mbist_allowed();
      if (allowed != expect_start) begin
        fail($sformatf("model says the memory test start is %0s, the test expects otherwise", allowed ? "allowed" : "refused"));
      end
      fail_bits = '0;
      passed = 1'b0;
      if (allowed) begin
        set_resolve_mode(SETTLING, 1_000_000);
        set_fetch_mode(SETTLING, 1_000_000);
      end
      write_reg(REG_MBIST_CTRL, 32'h1);
      started = $realtime;
      requested = request_cycle;
      if (!allowed) begin
        model.error[ERR_MBIST_REFUSED] = 1'b1;
        expect_reg(REG_STATUS, 32'h4, 32'h0, "STATUS.MBIST_RUNNING after a refused start");
        expect_error();
        return;
      end

      // ports closed while it runs
      read_reg(REG_MBIST_STATUS, data);
      if (!data[0] && !data[1]) begin
        fail($sformatf("MBIST_STATUS 0x%08h right after the start", data));
      end
      // Fetch ready comes back once the test and its initialization end,
      // which may be before DONE is read, but never while RUNNING is read.
      fetch_rise = -1;
      if (data[0]) begin
        set_resolve_mode(CLOSED, 0);
        set_fetch_mode(UNTIL_RISE, 0);
      end
      // A slice runs March C- on its groups of macros in turn and reports done
      // only after its own descriptor clear. The top clears its master copy
      // after every controller has reported done, so INIT_DONE, DONE and the
      // fetch readies rise no sooner than this after the start.
      shortest = MARCH_OPERATIONS * BANK_ROWS * ((SLICE_MACROS + MBIST_PARALLEL - 1) / MBIST_PARALLEL) + 2 * DESC_ROWS;
      start = cycle;
      while (!data[1] && cycle - start < 100_000) begin
        longint asked;
        bit [31:0] status;
        wait_cycles(64);
        asked = cycle;
        read_reg(REG_MBIST_STATUS, data);
        finished = $realtime;
        if (data[0] && fetch_rise >= 0 && fetch_rise < asked) begin
          fail($sformatf("fetch ready rose at cycle %0d while the memory test ran", fetch_rise));
        end
        if (data[1] && cycle - requested < shortest) begin
          fail($sformatf("DONE read %0d cycles after the memory test start, at least %0d expected", cycle - requested, shortest));
        end
        read_reg(REG_STATUS, status);
        if (status[ST_INIT_DONE] && cycle - requested < shortest) begin
          fail($sformatf("INIT_DONE read %0d cycles after the memory test start, at least %0d expected", cycle - requested,
                         shortest));
        end
      end
      if (!data[1]) begin
        fail("memory test never finished");
      end

      // wait for the fetch readies if DONE was read first
      begin
        longint done_cycle;
        done_cycle = cycle;
        while (fetch_rise < 0 && cycle - done_cycle < 64) begin
          wait_cycles(1);
        end
      end
      if (fetch_rise < 0) begin
        fail("no fetch port became ready after the memory test");
      end else if (fetch_rise - requested < shortest) begin
        fail($sformatf("fetch ready rose %0d cycles after the memory test start, at least %0d expected", fetch_rise - requested,
                       shortest));
      end
      mbist_cycles = longint'((finished - started) / period_ns);
      note($sformatf("memory test done after %0d cycles, fetch ready %0d cycles after the start, at least %0d expected",
                     mbist_cycles, fetch_rise - requested, shortest));

      // The margin covers the handshake and the polling.
      if (mbist_cycles > shortest + INIT_LIMIT) begin
        fail($sformatf("memory test took %0d cycles, at most %0d expected", mbist_cycles, shortest + INIT_LIMIT));
      end
      set_fetch_mode(SETTLING, 1_000_000);
      passed = data[2];
      read_reg(REG_MBIST_FAIL0, data);
      fail_bits[31:0] = data;
      read_reg(REG_MBIST_FAIL1, data);
      fail_bits[47:32] = data[15:0];
      if (data[31:16] != 0) begin
        fail($sformatf("MBIST_FAIL1 reserved bits 0x%04h", data[31:16]));
      end
      if (passed != (fail_bits == 0)) begin
        fail($sformatf("PASS %0d with fail bits 0x%012h", passed, fail_bits));
      end

      // reinitialization
      begin
        string problem;
        problem = model.mbist_reinit();
        if (problem != "") begin
          fail(problem);
        end
      end
      wait_status(ST_INIT_DONE, 1'b1, 2000, "INIT_DONE after the memory test");
      set_fetch_mode(OPEN, 16);
      set_resolve_mode(CLOSED, 0);
      wait_cycles(24);
      checkpoint_ready();
    endtask

    // ------------------------------------------------------------------
    // runs

    // workload: every pipe busy while software keeps the bus at its rate
    task test_workload();
      int base;
      int rounds;
      longint window_length;
      power_on();
      set_ctrl(32'h3);
      id_span = 64;
      any_id_percent = 3;
      delay_max = 40;
      park_percent = 2;
      park_min = 500;
      park_max = 2500;
      drop_percent = 15;
      traffic(1'b1);

      // templates and bindings while traffic runs
      note("loading templates under traffic");
      for (int index = 0; index < 8; index++) begin
        add_template(int'($urandom_range(MAX_LENGTH, 1)));
      end
      for (int id = 0; id < 48; id += 2) begin
        int chosen;
        chosen = id + int'($urandom_range(1));
        bind_to_template(chosen, int'($urandom_range(template_base.size() - 1)));
        id_choices.push_back(chosen);
      end
      choice_percent = 70;

      // backlog so that no fetch port runs dry in the window
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        fetch_on[pipe] = 1'b0;
      end
      wait_cycles(400);
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        fetch_on[pipe] = 1'b1;
      end

      // Rates are measured while commands run, so the bus writes at its
      // maximum rate for most of the window.
      note("measuring");
      window_length = 10_000;
      measuring = 1'b1;
      rounds = 0;
      while (window_cycles < window_length) begin
        int choice;
        int id;
        choice = int'($urandom_range(99));
        id = int'($urandom_range(47));
        if (choice < 55 && model.descriptors[id][DESC_VALID]) begin
          replace_template(id, int'($urandom_range(MAX_LENGTH, 1)), base);
        end else if (choice < 85) begin
          add_template(int'($urandom_range(MAX_LENGTH, 1)));
          bind_to_template(id, template_base.size() - 1);
          id_choices.push_back(id);
        end else if (model.descriptors[id][DESC_VALID]) begin
          release_run(int'(model.descriptors[id][DESC_LEN_LSB +: LEN_BITS]), int'(model.descriptors[id][DESC_BASE_LSB +: SLAB_BITS]));
        end
        rounds++;
      end
      measuring = 1'b0;
      note($sformatf("window of %0d cycles held %0d commands", window_cycles, rounds));

      begin
        real worst_resolve;
        real worst_fetch;
        worst_resolve = 1.0e9;
        worst_fetch = 1.0e9;
        for (int pipe = 0; pipe < SLICES; pipe++) begin
          real resolve_rate;
          real fetch_rate;
          resolve_rate = real'(window_resolves[pipe]) / real'(window_cycles) / period_ns * 1000.0;
          fetch_rate = real'(window_fetches[pipe]) / real'(window_cycles) / period_ns * 1000.0;
          note($sformatf("pipe %0d: %0d resolves, %0d fetches and drops, %0d idle cycles", pipe,
                         window_resolves[pipe], window_fetches[pipe], window_starved[pipe]));
          if (resolve_rate < worst_resolve) begin
            worst_resolve = resolve_rate;
          end
          if (fetch_rate < worst_fetch) begin
            worst_fetch = fetch_rate;
          end
        end
        $display("FIGURE resolve_mpps %0.1f", worst_resolve);
        $display("FIGURE fetch_mpps %0.1f", worst_fetch);
        $display("FIGURE resolve_latency %0d", resolve_latency_max);
        $display("FIGURE fetch_latency %0d", fetch_latency_max);
      end

      // drain and settle
      traffic(1'b0);
      drain(20_000);
      wait_cycles(300);
      checkpoint_ready();
      expect_counts();
      expect_idle_status();
      expect_error();
    endtask

    // R1: an old handle held across commits, then steady commits with long-lived packets
    task test_r1_epochs();
      int base;
      int run_a;
      int run_c;
      power_on();
      set_ctrl(32'h3);
      delay_max = 8;
      park_percent = 0;
      drop_percent = 0;
      traffic(1'b0);

      // epoch-0 handle on template A
      add_template(100);
      run_a = template_base[0];
      bind_to_template(5, 0);
      bind_to_template(6, 0);
      hold_hits = 1;
      resolve_once(0, 5);
      if (held.size() != 1 || held[0].handle[19:18] != 2'd0) begin
        fail("no epoch-0 handle on template A was held");
      end

      // a commit that replaces nothing keeps the epoch
      add_template(48);
      expect_idle_status();

      // two replacing commits with an epoch-1 handle on C held too
      replace_template(5, 80, run_c);
      hold_hits = 1;
      resolve_once(1, 5);
      replace_template(5, 128, base);
      if (model.epoch != 2) begin
        fail($sformatf("model epoch %0d after two replacing commits", model.epoch));
      end
      wait_cycles(400);
      expect_counts();
      expect_idle_status();

      // neither run may be reused while the handles are out
      add_template(128);
      expect_idle_status();

      // into epoch 3, then the advance into epoch 0 must wait for the handle
      replace_template(5, 64, base);
      note("advance into an epoch that a held handle still counts");
      load_template(32);
      write_args(32, 1'b1, 64, base);
      checkpoint_ready();
      void'(model.begin_command(cycle, CMD_COMMIT, 1'b0));
      write_reg(REG_COMMAND, CMD_COMMIT);
      wait_cycles(2000);
      expect_reg(REG_STATUS, 32'h1C2, 32'h1C2, "STATUS while the advance into epoch 0 waits");

      // the epoch-0 handle still fetches template A, and the advance goes on
      release_held(1, 3);
      wait_status(ST_BUSY, 1'b0, 20_000, "the advance after the handle retired");
      wait_cycles(8);
      begin
        bit [31:0] result;
        string problem;
        read_reg(REG_RESULT, result);
        problem = model.end_command(result);
        if (problem != "") begin
          fail(problem);
        end
      end
      drain(1000);
      wait_cycles(400);
      expect_idle_status();
      add_template(100);
      if (template_base[template_base.size() - 1] != run_a) begin
        fail($sformatf("run %0d of template A was not reused after its handle retired", run_a));
      end

      // the epoch-1 handle releases C
      release_held(1, 1);
      drain(1000);
      wait_cycles(400);
      expect_idle_status();
      add_template(80);
      if (template_base[template_base.size() - 1] != run_c) begin
        fail($sformatf("run %0d of template C was not reused after its handle retired", run_c));
      end
      expect_counts();

      // steady replacing commits while packets live longer than a commit
      note("steady commits with long-lived packets");
      add_template(32);
      bind_to_template(7, template_base.size() - 1);
      id_choices = '{7, 8};
      choice_percent = 100;
      park_percent = 100;
      park_min = 1200;
      park_max = 2000;
      traffic(1'b1);
      wait_cycles(1000);
      for (int round = 0; round < 10; round++) begin
        replace_template(7, int'($urandom_range(64, 16)), base);
        if (model.queue.size() > 4) begin
          fail($sformatf("%0d runs wait in the retire queue", model.queue.size()));
        end
      end
      note("commits stopped, traffic goes on");
      begin
        longint start;
        start = cycle;
        while (model.queue_state(cycle) != 0 && cycle - start < 20_000) begin
          wait_cycles(64);
        end
      end
      expect_reg(REG_STATUS, 32'h20, 32'h20, "STATUS.QUEUE_EMPTY under traffic");
      traffic(1'b0);
      drain(4000);
      wait_cycles(300);
      checkpoint_ready();
      expect_counts();
      expect_idle_status();
    endtask

    // R2 and R3: misses, drops and retirement on another pipe across commits
    task test_r2_r3();
      int base;
      power_on();
      set_ctrl(32'h3);
      for (int index = 0; index < 3; index++) begin
        add_template(int'($urandom_range(MAX_LENGTH, 1)));
      end
      for (int id = 0; id < 6; id++) begin
        bind_to_template(id, id % 3);
      end

      // resolve on pipe 0 only, retire on pipe 2 only
      id_span = 12;
      any_id_percent = 10;
      fixed_target = 2;
      delay_max = 100;
      park_percent = 0;
      drop_percent = 30;
      resolve_on[0] = 1'b1;
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        fetch_on[pipe] = 1'b1;
      end
      wait_cycles(600);
      replace_template(0, int'($urandom_range(MAX_LENGTH, 1)), base);
      wait_cycles(300);
      release_run(template_length[1], template_base[1]);
      wait_cycles(300);

      // hold hits and misses, then read the counts
      hold_hits = 5;
      hold_misses = 7;
      while (hold_hits > 0 || hold_misses > 0) begin
        wait_cycles(8);
      end
      resolve_on[0] = 1'b0;
      drain(2000);
      wait_cycles(32);
      expect_counts();
      if (model.counts[model.epoch] != 12) begin
        fail($sformatf("model holds %0d packets in epoch %0d, expected 12", model.counts[model.epoch], model.epoch));
      end

      // retire them on pipe 2 and see every count return to zero
      release_held(12, 2);
      drain(2000);
      wait_cycles(300);
      expect_counts();
      expect_idle_status();
      expect_error();
      checkpoint_ready();
    endtask

    // A handle from before a core reset is dropped at edge d, and software
    // then writes CTRL with DRAINED and RESOLVE_EN, reg_req rising 0 to 20
    // clk cycles after d. The drop must never be counted.
    localparam int DROP_OFFSETS = 21;
    localparam realtime REG_PERIOD_NS = 4.0;

    // clk edges that have risen by a given time
    function int edges_at(realtime time_ns);
      return int'($floor((time_ns - pins.first_edge_ns) / period_ns)) + 1;
    endfunction

    // distance from a time to the nearest clk rising edge
    function realtime edge_distance(realtime time_ns);
      realtime phase;
      phase = time_ns - pins.first_edge_ns - $floor((time_ns - pins.first_edge_ns) / period_ns) * period_ns;
      return phase < period_ns - phase ? phase : period_ns - phase;
    endfunction

    task sweep_drop_before_enable();
      string failed;
      int earliest_enable;
      failed = "";
      earliest_enable = 1_000_000;
      traffic(1'b0);
      delay_max = 8;
      drop_percent = 0;
      for (int target = 0; target < DROP_OFFSETS; target++) begin
        int errors_before;
        int drop_edge;
        int offset;
        int enable_delay;
        realtime request_ns;
        longint released;
        bit [31:0] ignored;
        packet_t packet;
        errors_before = errors;

        // a miss held in epoch 0, counted once
        hold_misses = 1;
        resolve_once(0, UNBOUND_ID);
        if (held.size() != 1 || held[0].hit || held[0].handle[19:18] != 2'd0) begin
          fail("no epoch-0 miss was held");
          return;
        end
        expect_counts();

        // core reset alone, with a read value left in the port
        expect_reg(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, "VERSION before the reset");
        assert_core_reset();
        wait_cycles(4);
        pins.rst_n = 1'b1;
        released = cycle;
        reads_during_init(released, $sformatf("reset before the drop at offset %0d", target));
        set_resolve_mode(CLOSED, 0);

        // Raise the request on a falling clk_reg edge far enough ahead for the
        // drop, and at least 50 ps from any clk edge so that its offset is
        // unambiguous.
        @(negedge pins.clk_reg);
        request_ns = $realtime + 0.005;
        while (request_ns - $realtime < (target + 8) * period_ns || edge_distance(request_ns) < 0.05) begin
          request_ns += REG_PERIOD_NS;
        end
        drop_edge = edges_at(request_ns) - target;

        // drop on fetch2 at edge d, then write CTRL
        packet = held.pop_front();
        packet.target = 2;
        set_resolve_mode(SETTLING, 1_000_000);
        enable_edge = -1;
        fork
          begin
            while (pins.clk_edges < drop_edge - 1) begin
              @(posedge pins.clk);
              #0.1;
            end
            packet.due = cycle + 1;
            fetch_queue[2].push_back(packet);
          end
          begin
            #(request_ns - $realtime);
            enable_watch = 1'b1;
            reg_transfer(1'b1, REG_CTRL, 32'h3, ignored, 1'b1);
          end
        join
        offset = request_edge - fetch_accept_edge[2];
        if (fetch_accept_edge[2] != drop_edge || offset != target) begin
          fail($sformatf("drop taken at edge %0d with reg_req at offset %0d, planned edge %0d and offset %0d",
                         fetch_accept_edge[2], offset, drop_edge, target));
        end
        void'(model.write_ctrl(32'h3));
        set_resolve_mode(OPEN, 32);

        // DRAINED is set at the edge after reg_req rose at the earliest, and
        // the enable must wait EVENT_DRAIN_CYCLES after it.
        wait_cycles(40);
        enable_delay = enable_edge - request_edge;
        if (enable_edge < 0) begin
          fail("no resolve port became ready after the enable");
        end else if (enable_delay < 1 + EVENT_DRAIN_CYCLES) begin
          fail($sformatf("resolve ready rose %0d cycles after reg_req, at least %0d expected", enable_delay, 1 + EVENT_DRAIN_CYCLES));
        end
        if (enable_edge >= 0 && enable_delay < earliest_enable) begin
          earliest_enable = enable_delay;
        end
        note($sformatf("offset %0d: drop at edge %0d, reg_req after edge %0d, resolve ready from edge %0d", offset,
                       fetch_accept_edge[2], request_edge, enable_edge));
        expect_error();
        expect_counts();

        // new traffic counts again
        resolve_once(0, UNBOUND_ID);
        drain(400);
        expect_counts();
        expect_error();

        // Note the offset and go on from a clean ERROR, so that one run shows
        // every offset that fails.
        if (errors > errors_before) begin
          failed = {failed, $sformatf(" %0d", offset)};
          write_reg(REG_ERROR, 32'h1F);
          model.error = '0;
        end
      end
      if (failed != "") begin
        fail($sformatf("drop before the enable went wrong with reg_req at offsets%s", failed));
      end
      note($sformatf("drop before the enable: offsets 0 to %0d, resolve ready %0d cycles after reg_req at the earliest",
                     DROP_OFFSETS - 1, earliest_enable));
    endtask

    task test_drop_enable();
      power_on();
      set_ctrl(32'h3);
      sweep_drop_before_enable();
    endtask

    // R5: core reset alone in mid-traffic, then disable and re-enable
    bit access_done;

    task test_r5_reset();
      int base;
      bit [47:0] fail_bits;
      bit passed;
      power_on();
      set_ctrl(32'h3);
      add_template(128);
      add_template(64);
      add_template(17);
      add_template(1);
      for (int id = 0; id < 16; id++) begin
        bind_to_template(id, id % 4);
      end
      id_span = 24;
      any_id_percent = 0;
      delay_max = 30;
      park_percent = 0;
      drop_percent = 20;
      traffic(1'b1);
      wait_cycles(500);
      hold_hits = 40;
      while (hold_hits > 0) begin
        wait_cycles(8);
      end

      // leave read data in the port across the reset
      expect_reg(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, "VERSION before the reset");
      wait_cycles(100);

      // reset at a time unrelated to either clock
      note("core reset in mid-traffic");
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        release_held(2, pipe);
      end
      #0.31;
      assert_core_reset();
      wait_cycles(6);
      access_done = 1'b0;
      fork
        begin
          pins.rst_n = 1'b1;
          write_reg(REG_CTRL, 32'h3);
          access_done = 1'b1;
        end
      join_none
      wait_cycles(FETCH_REOPEN + 2);
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        if (first_fetch_after_reset[pipe] < 0 || first_fetch_after_reset[pipe] > reset_release_cycle + FETCH_REOPEN) begin
          fail($sformatf("fetch %0d took no request within %0d cycles of the reset", pipe, FETCH_REOPEN));
        end
      end
      while (!access_done) begin
        wait_cycles(1);
      end
      reads_during_init(reset_release_cycle - 1, "core reset in mid-traffic");
      expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after an access during initialization");
      expect_error();
      expect_counts();
      expect_idle_status();

      // old handles still fetch their templates, uncounted
      release_held(held.size(), -1);
      drain(4000);
      expect_counts();

      // refused until DRAINED
      write_args(32, 1'b0, 0, 0);
      begin
        bit [31:0] result;
        load_template(32);
        run_command(CMD_COMMIT, result);
      end
      set_ctrl(32'h1);
      begin
        bit [47:0] bits;
        bit ok;
        mbist_run(1'b0, bits, ok);
      end
      clear_error();

      // new templates after DRAINED, then two replacing commits under traffic
      set_ctrl(32'h3);
      template_base.delete();
      template_length.delete();
      add_template(96);
      add_template(40);
      if (template_base[0] != 0) begin
        fail($sformatf("first commit after the reset took base %0d", template_base[0]));
      end
      for (int id = 0; id < 16; id++) begin
        bind_to_template(id, id % 2);
      end
      traffic(1'b1);
      hold_hits = 20;
      wait_cycles(200);
      replace_template(0, 128, base);
      replace_template(1, 20, base);
      release_held(held.size(), -1);
      wait_cycles(500);

      // disable with packets out: they still retire, and the test may start
      note("resolve disabled with 100 handles out");
      hold_hits = 100;
      while (hold_hits > 0) begin
        wait_cycles(8);
      end
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        resolve_on[pipe] = 1'b0;
      end
      set_ctrl(32'h2);
      drain(4000);
      wait_cycles(32);
      expect_counts();
      mbist_run(1'b0, fail_bits, passed);
      clear_error();
      release_held(held.size(), -1);
      drain(4000);
      wait_cycles(64);
      expect_counts();
      expect_idle_status();
      mbist_run(1'b1, fail_bits, passed);
      if (!passed) begin
        fail($sformatf("memory test failed: 0x%012h", fail_bits));
      end
      expect_idle_status();
      expect_reg(REG_CTRL, 32'h3, 32'h2, "CTRL after the memory test");

      // re-enable and run again
      set_ctrl(32'h3);
      template_base.delete();
      template_length.delete();
      add_template(70);
      bind_to_template(3, 0);
      traffic(1'b1);
      wait_cycles(400);
      traffic(1'b0);
      drain(2000);
      wait_cycles(64);
      expect_counts();

      // an underflow marks its epoch bad for good
      note("retiring a handle that was never counted");
      begin
        packet_t packet;
        packet.handle = {2'd2, 18'd0};
        packet.hit = 1'b0;
        packet.drop = 1'b1;
        packet.target = 1;
        packet.due = cycle;
        fetch_queue[1].push_back(packet);
      end
      drain(100);
      wait_cycles(32);
      expect_counts();
      expect_error();
      set_ctrl(32'h2);
      mbist_run(1'b0, fail_bits, passed);
    endtask

    // R7 and the memory test: refusals, a full run and the state after it
    task test_mbist(bit refusals);
      int base;
      bit [47:0] fail_bits;
      bit passed;
      power_on();
      set_ctrl(32'h3);
      add_template(128);
      add_template(77);
      add_template(5);
      for (int id = 0; id < 12; id++) begin
        bind_to_template(id, id % 3);
      end
      id_span = 16;
      any_id_percent = 0;
      delay_max = 30;
      park_percent = 0;
      drop_percent = 20;
      traffic(1'b1);
      wait_cycles(400);
      replace_template(2, 128, base);

      if (refusals) begin
        // during traffic
        mbist_run(1'b0, fail_bits, passed);
        clear_error();

        // with resolve enabled and every count zero
        for (int pipe = 0; pipe < SLICES; pipe++) begin
          resolve_on[pipe] = 1'b0;
        end
        drain(4000);
        wait_cycles(64);
        expect_counts();
        mbist_run(1'b0, fail_bits, passed);
        clear_error();
        traffic(1'b1);

        // with resolve disabled but packets out
        hold_hits = 30;
        while (hold_hits > 0) begin
          wait_cycles(8);
        end
        for (int pipe = 0; pipe < SLICES; pipe++) begin
          resolve_on[pipe] = 1'b0;
        end
        set_ctrl(32'h2);
        drain(4000);
        mbist_run(1'b0, fail_bits, passed);
        clear_error();
        release_held(held.size(), -1);
        drain(4000);
        wait_cycles(64);
        expect_counts();

        // during the sweep of a replacing commit
        note("memory test requested during a sweep");
        for (int id = 20; id < 28; id += 2) begin
          bind_to_template(id, 1);
        end
        load_template(MAX_LENGTH);
        write_args(MAX_LENGTH, 1'b1, template_length[1], template_base[1]);
        checkpoint_ready();
        void'(model.begin_command(cycle, CMD_COMMIT, 1'b0));
        write_reg(REG_COMMAND, CMD_COMMIT);
        wait_cycles(8 * BCAST_INTERVAL + 200);
        write_reg(REG_MBIST_CTRL, 32'h1);
        model.error[ERR_MBIST_REFUSED] = 1'b1;
        begin
          bit [31:0] data;
          read_reg(REG_STATUS, data);
          if (data[ST_MBIST_RUNNING] || !data[ST_BUSY]) begin
            fail($sformatf("STATUS 0x%08h after a start during the sweep", data));
          end
          wait_status(ST_BUSY, 1'b0, 200_000, "the commit to finish");
          wait_cycles(8);
          read_reg(REG_RESULT, data);
          begin
            string problem;
            problem = model.end_command(data);
            if (problem != "") begin
              fail(problem);
            end
          end
        end
        expect_error();
        clear_error();

        // the swept IDs serve the new template
        set_ctrl(32'h3);
        id_span = 28;
        traffic(1'b1);
        wait_cycles(600);
        traffic(1'b0);
        set_ctrl(32'h2);
        drain(4000);
        wait_cycles(64);

        // a start right behind the disable, with resolve1 asking every cycle
        note("memory test started right after resolve is disabled");
        set_ctrl(32'h3);
        id_choices = '{UNBOUND_ID};
        choice_percent = 100;
        resolve_on[1] = 1'b1;
        wait_cycles(64);
        hold_misses = 1_000_000;
        set_resolve_mode(SETTLING, 1_000_000);
        void'(model.write_ctrl(32'h2));
        write_reg(REG_CTRL, 32'h2);
        write_reg(REG_MBIST_CTRL, 32'h1);
        resolve_on[1] = 1'b0;
        set_resolve_mode(CLOSED, 32);
        model.error[ERR_MBIST_REFUSED] = 1'b1;
        expect_reg(REG_STATUS, 32'h4, 32'h0, "STATUS.MBIST_RUNNING after a start right after the disable");
        expect_error();
        hold_misses = 0;
        if (held.size() == 0) begin
          fail("no handle was kept from the last requests");
        end
        note($sformatf("start refused with %0d handles kept", held.size()));
        clear_error();
        release_held(held.size(), -1);
        drain(4000);
        wait_cycles(64);
        id_choices.delete();
        choice_percent = 0;
      end else begin
        traffic(1'b0);
        set_ctrl(32'h2);
        drain(4000);
        wait_cycles(64);
      end

      // a full run with every port asking
      note("memory test");
      expect_counts();
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        resolve_on[pipe] = 1'b1;
      end
      mbist_run(1'b1, fail_bits, passed);
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        resolve_on[pipe] = 1'b0;
      end
      if (!passed || fail_bits != 0) begin
        fail($sformatf("memory test failed: PASS %0d, fail bits 0x%012h", passed, fail_bits));
      end
      if (!refusals) begin
        $display("FIGURE mbist_cycles %0d", mbist_cycles);
      end

      // everything initialized again, DRAINED kept, resolve off
      expect_idle_status();
      expect_reg(REG_CTRL, 32'h3, 32'h2, "CTRL after the memory test");
      expect_counts();
      wait_cycles(200);

      // templates are gone, and a commit and its fetches work
      set_ctrl(32'h3);
      template_base.delete();
      template_length.delete();
      add_template(90);
      if (template_base[0] != 0) begin
        fail($sformatf("first commit after the memory test took base %0d", template_base[0]));
      end
      bind_to_template(1, 0);
      traffic(1'b1);
      wait_cycles(500);
      traffic(1'b0);
      drain(2000);
      wait_cycles(300);
      expect_counts();
      expect_idle_status();
      checkpoint_ready();
    endtask

    // a stuck bit in one macro shows in its fail bit alone
    task test_mbist_fault();
      bit [47:0] fail_bits;
      bit [47:0] expected;
      bit passed;
      int macro;
      if ($value$plusargs("fault_macro=%d", macro)) begin
        expected = 48'(1) << macro;
      end else if (!$value$plusargs("fault_mask=%h", expected)) begin
        fail("neither +fault_macro nor +fault_mask given");
        expected = '0;
      end
      power_on();
      set_ctrl(32'h2);
      mbist_run(1'b1, fail_bits, passed);
      if (passed || fail_bits != expected) begin
        fail($sformatf("fail bits 0x%012h, PASS %0d, expected 0x%012h", fail_bits, passed, expected));
      end
      expect_reg(REG_MBIST_STATUS, 32'h7, 32'h2, "MBIST_STATUS after a failing test");
    endtask

    // R11: core reset at every offset within a COMMIT or BIND transfer
    task test_r11_offsets();
      realtime ack_ns;
      int clk_steps;
      int reg_steps;
      power_on();
      set_ctrl(32'h3);
      traffic(1'b0);

      // length of one transfer
      begin
        realtime raised;
        bit [31:0] data;
        fork
          read_reg(REG_VERSION, data);
          begin
            @(posedge pins.reg_req);
            raised = $realtime;
            @(posedge pins.reg_ack);
            ack_ns = $realtime - raised;
          end
        join
      end
      clk_steps = int'(ack_ns / period_ns) + 8;
      reg_steps = int'(ack_ns / 4.0) + 3;
      note($sformatf("request to acknowledge takes %0.1f ns", ack_ns));

      for (int opcode = CMD_COMMIT; opcode <= CMD_BIND; opcode++) begin
        for (int step = 0; step < clk_steps + reg_steps; step++) begin
          realtime offset;
          int base;
          longint released;
          offset = step < clk_steps ? step * period_ns + 0.11 : (step - clk_steps) * 4.0 + 0.37;

          // arguments, then the command with the reset landing at the offset
          if (opcode == CMD_COMMIT) begin
            write_args(16, 1'b0, 0, 0);
          end else begin
            write_reg(REG_ARG_ID, 32'd37);
            write_reg(REG_ARG_DESC, make_descriptor(16, 0));
          end
          fork
            write_reg(REG_COMMAND, 32'(opcode));
            begin
              @(posedge pins.reg_req);
              #(offset);
              assert_core_reset();
              // Every other pulse outlasts the ports' grace, so that their
              // closing is checked at the many phases this sweep reaches.
              wait_cycles(step % 2 == 0 ? 3 : 6);
              pins.rst_n = 1'b1;
              released = cycle;
            end
          join

          // as after a plain reset: nothing executed, nothing repeated
          reads_during_init(released, $sformatf("reset at %0.2f ns into opcode %0d", offset, opcode));
          wait_cycles(64);
          expect_error();
          expect_reg(REG_RESULT, 32'hFFFF_FFFF, 32'h0, "RESULT after the reset");
          expect_reg(REG_CTRL, 32'h3, 32'h0, "CTRL after the reset");
          expect_idle_status();
          set_ctrl(32'h3);
          resolve_once(1, 37);
          commit(16, 1'b0, 0, 0, base);
          if (base != 0) begin
            fail($sformatf("offset %0.2f ns: commit after the reset took base %0d", offset, base));
          end
          drain(200);
        end
        note($sformatf("opcode %0d swept over %0d offsets", opcode, clk_steps + reg_steps));
      end
      checkpoint_ready();
    endtask

    // register port reset alone, in a transfer and in a command
    task test_reg_reset();
      int base;
      bit [31:0] data;
      power_on();
      set_ctrl(32'h3);
      read_reg(REG_VERSION, data);
      note($sformatf("VERSION read acknowledged at clk_reg rising edge %0d after reg_req", ack_edges));
      add_template(128);
      add_template(33);
      for (int id = 0; id < 8; id++) begin
        bind_to_template(id, id % 2);
      end
      id_span = 12;
      any_id_percent = 0;
      delay_max = 30;
      drop_percent = 20;
      traffic(1'b1);

      // Cut a write at several offsets, then access in the first cycle
      // after the reset. The reset is held past the last edge at which the
      // port may acknowledge, so that the access can't take the cut write's
      // acknowledge and reg_ack is watched low inside the reset.
      for (int step = 0; step < 8; step++) begin
        bit complete;
        cut_transfer(1'b1, REG_ARG_ID, 32'(100 + step), step * 2.0 + 0.7, 6, 1'b0, complete);
        reg_transfer(1'b0, REG_VERSION, 32'd0, data, 1'b1);
        if (data != VERSION_VALUE) begin
          fail($sformatf("VERSION read 0x%08h right after the register port reset", data));
        end
        note($sformatf("ARG_ID write cut at %0.2f ns, %0s", step * 2.0 + 0.7, cut_outcome(complete, "not acknowledged")));
        write_reg(REG_ARG_ID, 32'(100 + step));
        expect_reg(REG_ARG_ID, 32'h3FF, 32'(100 + step), "ARG_ID repeated after the reset");
      end

      // argument registers hold their value through reads with random write data
      note("argument registers read twice");
      for (int index = 0; index < 4; index++) begin
        bit [15:0] addresses [4];
        bit [31:0] masks [4];
        bit [31:0] value;
        addresses = '{REG_ARG_LENGTH, REG_ARG_OLD, REG_ARG_ID, REG_ARG_DESC};
        masks = '{32'h0000_00FF, 32'h8007_FFFF, 32'h0000_03FF, 32'hFFFF_FFFF};
        value = $urandom();
        write_reg(addresses[index], value);
        repeat (2) begin
          expect_reg(addresses[index], 32'hFFFF_FFFF, value & masks[index], $sformatf("register 0x%04h read again", addresses[index]));
        end
      end

      // in mid-command: the command runs to its end
      note("register port reset during a commit");
      load_template(128);
      write_args(128, 1'b1, template_length[0], template_base[0]);
      checkpoint_ready();
      void'(model.begin_command(cycle, CMD_COMMIT, 1'b0));
      write_reg(REG_COMMAND, CMD_COMMIT);
      wait_cycles(200);
      @(negedge pins.clk_reg);
      #1.3;
      pins.ack_watch = 1'b0;
      pins.rst_reg_n = 1'b0;
      wait_reg_cycles(2);
      @(negedge pins.clk_reg);
      pins.rst_reg_n = 1'b1;
      pins.ack_watch = 1'b1;
      reg_transfer(1'b0, REG_STATUS, 32'd0, data, 1'b1);
      if (!data[ST_BUSY]) begin
        fail($sformatf("STATUS 0x%08h right after the register port reset, the commit should still run", data));
      end
      wait_status(ST_BUSY, 1'b0, 200_000, "the commit to finish");
      wait_cycles(8);
      read_reg(REG_RESULT, data);
      begin
        string problem;
        problem = model.end_command(data);
        if (problem != "") begin
          fail(problem);
        end
      end
      expect_error();
      expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL after the register port reset");
      expect_reg(REG_ARG_LENGTH, 32'hFF, 32'd128, "ARG_LENGTH after the register port reset");
      wait_cycles(600);
      traffic(1'b0);
      drain(4000);
      wait_cycles(300);
      expect_counts();
      expect_idle_status();
      checkpoint_ready();
    endtask

    // edge count when the last cut asserted rst_reg_n, and whether its
    // transfer was acknowledged at an edge inside the reset
    int cut_asserted_edge;
    bit cut_acked_in_reset;

    // Raises a transfer on a falling clk_reg edge, asserts rst_reg_n at the
    // offset after it for the given number of clk_reg periods and returns
    // after the release, with reg_ack low. The transfer is complete if the
    // master took reg_ack high at a rising edge after the request, in the
    // reset or not, and otherwise the master must repeat it. reg_req falls
    // with rst_reg_n, or with hold set stays high until the acknowledge,
    // which the port then gives after the release at the latest.
    task cut_transfer(bit write, bit [15:0] address, bit [31:0] data, realtime offset, int periods, bit hold,
                      output bit complete);
      int raised_edge;
      int waited;
      complete = 1'b0;
      cut_acked_in_reset = 1'b0;
      cut_asserted_edge = -1;
      @(negedge pins.clk_reg);
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = write ? data : $urandom();
      pins.reg_req = 1'b1;
      raised_edge = pins.reg_edges;
      fork
        begin
          #(offset);
          pins.ack_watch = 1'b0;
          pins.rst_reg_n = 1'b0;
          if (!hold) begin
            pins.reg_req = 1'b0;
          end
          cut_asserted_edge = pins.reg_edges;
          #(periods * REG_PERIOD_NS);
          pins.rst_reg_n = 1'b1;
        end
      join_none

      // Watch to the release and past the last edge at which the port may
      // still acknowledge, because with a short reset that edge comes after
      // the release.
      waited = 0;
      while (cut_asserted_edge < 0 || pins.reg_edges - cut_asserted_edge <= REG_RESET_ACK_EDGES || !pins.rst_reg_n
             || (hold && !complete && waited < 1000)) begin
        @(negedge pins.clk_reg);
        waited++;
        if (!complete && acknowledged(raised_edge)) begin
          complete = 1'b1;
          cut_acked_in_reset = pins.reg_reset_edges > 0;
          pins.reg_req = 1'b0;
        end
      end
      if (hold && !complete) begin
        fail($sformatf("no reg_ack for a request to 0x%04h held through a register port reset", address));
        pins.reg_req = 1'b0;
      end
      waited = 0;
      while (pins.ack_seen && waited < 1000) begin
        @(negedge pins.clk_reg);
        waited++;
      end
      if (pins.ack_seen) begin
        fail($sformatf("reg_ack stuck high after a cut transfer to 0x%04h", address));
      end
      pins.ack_watch = 1'b1;
    endtask

    function string cut_outcome(bit complete, string otherwise);
      if (!complete) begin
        return otherwise;
      end
      return cut_acked_in_reset ? "acknowledged in the reset" : "acknowledged";
    endfunction

    // offsets of the port reset after reg_req, away from clk_reg edges
    localparam int CUT_COMMITS = 24;
    localparam int CUT_ARGUMENTS = 12;
    localparam int CUT_STARTS = 8;

    function realtime commit_offset(int step);
      return 0.2 + 1.25 * step;
    endfunction

    function realtime start_offset(int step);
      return 2.1 + 3.1 * step;
    endfunction

    // Outcomes are kept as lists of offsets, because Verilator 5.046 folded
    // plain counters of these loops to their starting value.
    realtime doubled_at [$];
    realtime refused_at [$];
    realtime wrong_at [$];
    realtime complete_at [$];

    function string offsets(realtime list [$]);
      string text;
      text = "";
      foreach (list[index]) begin
        text = {text, $sformatf(" %0.2f", list[index])};
      end
      return list.size() == 0 ? "" : {" (at", text, " ns)"};
    endfunction

    // base of the last committed run
    int last_base;

    // COMMIT of one slab cut by a port reset, and repeated unless complete.
    // The free map starts empty and nothing is freed, so first fit places
    // each run right after the last one that RESULT named, and a commit
    // that ran twice shows as a gap of one slab. With hold set, reg_req
    // stays high through a reset of six periods and is never repeated.
    task sweep_cut_commit(bit hold);
      string held;
      held = hold ? " with reg_req held" : "";
      doubled_at.delete();
      refused_at.delete();
      wrong_at.delete();
      complete_at.delete();
      for (int step = 0; step < CUT_COMMITS; step++) begin
        realtime offset;
        int periods;
        longint writes;
        longint lows [SLICES];
        bit [31:0] expected;
        bit [31:0] result;
        bit [31:0] error_bits;
        bit complete;
        bit pipes_agree;
        offset = commit_offset(step);
        periods = hold ? 6 : 1 + step % 2;

        // wait for a quiet bus
        while (cycle - fetch_last_low[0] < 300 || cycle - resolve_last_low[0] < 300) begin
          wait_cycles(16);
        end

        for (int pipe = 0; pipe < SLICES; pipe++) begin
          lows[pipe] = fetch_lows[pipe];
        end
        expected = {1'b1, 20'd0, 11'(last_base + 1)};
        cut_transfer(1'b1, REG_COMMAND, 32'(CMD_COMMIT), offset, periods, hold, complete);
        if (!complete) begin
          write_reg(REG_COMMAND, 32'(CMD_COMMIT));
        end
        wait_status(ST_BUSY, 1'b0, 20_000, "the commit to finish");
        wait_cycles(8);
        read_reg(REG_RESULT, result);
        read_reg(REG_ERROR, error_bits);
        writes = fetch_lows[0] - lows[0];
        pipes_agree = 1'b1;
        for (int pipe = 1; pipe < SLICES; pipe++) begin
          pipes_agree &= fetch_lows[pipe] - lows[pipe] == writes;
        end
        last_base = result[31] ? int'(result[10:0]) : last_base;
        note($sformatf("COMMIT cut at %0.2f ns for %0d periods%s, %0s: %0d slab writes, RESULT 0x%08h, ERROR 0x%02h",
                       offset, periods, held, cut_outcome(complete, "repeated"), writes, result, error_bits[4:0]));

        // exactly one commit, right after the last run, and no error
        if (complete) begin
          complete_at.push_back(offset);
        end
        if (writes > 1 || (result[31] && result[10:0] > expected[10:0])) begin
          doubled_at.push_back(offset);
        end else if (error_bits[ERR_REFUSED]) begin
          refused_at.push_back(offset);
        end else if (writes != 1 || result != expected || error_bits != 0) begin
          wrong_at.push_back(offset);
        end
        if (writes != 1 || !pipes_agree || result != expected || error_bits != 0) begin
          fail($sformatf("COMMIT cut at %0.2f ns: %0d slab writes, RESULT 0x%08h, ERROR 0x%02h, expected one write and RESULT 0x%08h",
                         offset, writes, result, error_bits[4:0], expected));
        end

        // go on from a clean ERROR, so that every step counts alone
        if (error_bits != 0) begin
          write_reg(REG_ERROR, 32'h1F);
        end
      end
      note($sformatf("cut COMMIT%s: %0d of %0d ran twice%s, %0d refused%s, %0d otherwise wrong%s, %0d acknowledged",
                     held, doubled_at.size(), CUT_COMMITS, offsets(doubled_at), refused_at.size(), offsets(refused_at), wrong_at.size(),
                     offsets(wrong_at), complete_at.size()));
    endtask

    // ARG_ID written, cut, then repeated or followed by another value
    task sweep_cut_argument();
      wrong_at.delete();
      for (int step = 0; step < CUT_ARGUMENTS; step++) begin
        realtime offset;
        bit [31:0] value;
        bit [31:0] after;
        bit [31:0] data;
        bit complete;
        offset = 0.2 + 2.5 * step;
        value = 32'(300 + step);
        after = step % 2 == 0 ? value : value + 32'd100;
        write_reg(REG_ARG_ID, 32'd7);
        cut_transfer(1'b1, REG_ARG_ID, value, offset, 1 + step % 2, 1'b0, complete);
        if (!complete || after != value) begin
          write_reg(REG_ARG_ID, after);
        end
        read_reg(REG_ARG_ID, data);
        if (data != after) begin
          wrong_at.push_back(offset);
          fail($sformatf("ARG_ID write of %0d cut at %0.2f ns and followed by %0d reads %0d", value, offset, after, data));
        end
        model.arg_id = after;
      end
      expect_error();
      note($sformatf("cut ARG_ID: %0d of %0d wrong%s", wrong_at.size(), CUT_ARGUMENTS, offsets(wrong_at)));
    endtask

    // Polls MBIST_STATUS until DONE, then waits for INIT_DONE and reads
    // MBIST_STATUS again. A test that ran twice would be RUNNING again or
    // late, so the second read must still show DONE.
    task mbist_finish(output bit [31:0] status, output bit [31:0] later, output longint took);
      longint start;
      start = cycle;
      status = '0;
      while (!status[1] && cycle - start < 40_000) begin
        wait_cycles(256);
        read_reg(REG_MBIST_STATUS, status);
      end
      took = cycle - start;
      wait_status(ST_INIT_DONE, 1'b1, 2000, "INIT_DONE after the memory test");
      wait_cycles(40);
      read_reg(REG_MBIST_STATUS, later);
    endtask

    // memory test start cut by a port reset, and repeated unless complete
    task sweep_cut_start();
      longint longest;
      refused_at.delete();
      wrong_at.delete();
      complete_at.delete();
      longest = MARCH_OPERATIONS * BANK_ROWS * ((SLICE_MACROS + MBIST_PARALLEL - 1) / MBIST_PARALLEL) + 2 * DESC_ROWS + INIT_LIMIT;
      for (int step = 0; step < CUT_STARTS; step++) begin
        realtime offset;
        longint took;
        bit [31:0] status;
        bit [31:0] later;
        bit [31:0] error_bits;
        bit complete;
        bit once;
        offset = start_offset(step);
        wait_cycles(40);
        set_resolve_mode(SETTLING, 1_000_000);
        set_fetch_mode(SETTLING, 1_000_000);
        cut_transfer(1'b1, REG_MBIST_CTRL, 32'h1, offset, 1 + step % 2, 1'b0, complete);
        if (!complete) begin
          write_reg(REG_MBIST_CTRL, 32'h1);
        end
        read_reg(REG_MBIST_STATUS, status);
        if (!status[0]) begin
          fail($sformatf("MBIST_STATUS 0x%01h right after the start cut at %0.2f ns, expected RUNNING", status[2:0], offset));
        end
        mbist_finish(status, later, took);
        read_reg(REG_ERROR, error_bits);
        once = status[2:0] == 3'b110 && later[2:0] == 3'b110 && took <= longest;
        note($sformatf("MBIST_CTRL.START cut at %0.2f ns, %0s: DONE after %0d cycles, MBIST_STATUS 0x%01h, ERROR 0x%02h",
                       offset, cut_outcome(complete, "repeated"), took, later[2:0], error_bits[4:0]));
        if (complete) begin
          complete_at.push_back(offset);
        end
        if (error_bits[ERR_MBIST_REFUSED]) begin
          refused_at.push_back(offset);
        end else if (!once || error_bits != 0) begin
          wrong_at.push_back(offset);
        end
        if (!once || error_bits != 0) begin
          fail($sformatf("MBIST_CTRL.START cut at %0.2f ns: DONE after %0d cycles, MBIST_STATUS 0x%01h then 0x%01h, ERROR 0x%02h, expected one passing run and no error",
                         offset, took, status[2:0], later[2:0], error_bits[4:0]));
        end
        if (error_bits != 0) begin
          write_reg(REG_ERROR, 32'h1F);
        end
        begin
          string problem;
          problem = model.mbist_reinit();
          if (problem != "") begin
            fail(problem);
          end
        end
        set_fetch_mode(OPEN, 16);
        set_resolve_mode(CLOSED, 0);
      end
      note($sformatf("cut MBIST_CTRL.START: %0d of %0d set MBIST_REFUSED%s, %0d otherwise wrong%s, %0d acknowledged",
                     refused_at.size(), CUT_STARTS, offsets(refused_at), wrong_at.size(), offsets(wrong_at), complete_at.size()));
    endtask

    // Writes cut by a register port reset run exactly once. The run starts
    // from a fresh power-on, so that the free map is empty.
    task test_reg_repeat();
      power_on();
      set_ctrl(32'h3);
      traffic(1'b0);
      load_template(16);
      write_args(16, 1'b0, 0, 0);
      note("COMMIT cut by a register port reset");
      last_base = -1;
      sweep_cut_commit(1'b0);
      note("COMMIT held through a register port reset");
      sweep_cut_commit(1'b1);
      note("ARG_ID cut by a register port reset");
      sweep_cut_argument();
      note("memory test start cut by a register port reset");
      set_ctrl(32'h2);
      wait_cycles(40);
      sweep_cut_start();
    endtask

    // The memory test clears RESULT and ERROR, and a start during it is
    // refused. Runs after test_mbist, with the table idle.
    task test_mbist_clear();
      int base;
      bit [31:0] result;
      bit [31:0] error_bits;
      bit [31:0] status;
      bit [31:0] later;
      longint took;
      note("RESULT and ERROR across the memory test");
      set_ctrl(32'h3);
      traffic(1'b0);

      // RESULT valid and BAD_LENGTH set before the test
      add_template(16);
      base = template_base[template_base.size() - 1];
      expect_reg(REG_RESULT, 32'hFFFF_FFFF, {1'b1, 20'd0, 11'(base)}, "RESULT after the commit");
      write_args(0, 1'b0, 0, 0);
      run_command(CMD_COMMIT, result);
      expect_reg(REG_ERROR, 32'hFFFF_FFFF, 32'h10, "ERROR after a commit of length 0");

      // run the test from a disabled resolve
      for (int round = 0; round < 2; round++) begin
        bit [31:0] expected;
        set_ctrl(32'h2);
        wait_cycles(40);
        if (!model.mbist_allowed()) begin
          fail("the model refuses the memory test start");
        end
        set_resolve_mode(SETTLING, 1_000_000);
        set_fetch_mode(SETTLING, 1_000_000);
        write_reg(REG_MBIST_CTRL, 32'h1);

        // in the second round, start again while the test runs
        if (round == 1) begin
          wait_cycles(200);
          read_reg(REG_MBIST_STATUS, status);
          if (status[2:0] != 3'b001) begin
            fail($sformatf("MBIST_STATUS 0x%01h 200 cycles after the start, expected RUNNING", status[2:0]));
          end
          write_reg(REG_MBIST_CTRL, 32'h1);
        end

        // DONE, then 40 cycles, as software would see it
        took = cycle;
        status = '0;
        while (!status[1] && cycle - took < 40_000) begin
          wait_cycles(256);
          read_reg(REG_MBIST_STATUS, status);
        end
        if (!status[1]) begin
          fail("memory test never finished");
        end
        wait_cycles(40);
        read_reg(REG_RESULT, result);
        read_reg(REG_ERROR, error_bits);
        expected = round == 1 ? 32'h08 : 32'h0;
        note($sformatf("memory test round %0d: MBIST_STATUS 0x%01h, RESULT 0x%08h, ERROR 0x%02h", round, status[2:0], result, error_bits));
        if (result != 0) begin
          fail($sformatf("RESULT 0x%08h after the memory test, expected 0", result));
        end
        if (error_bits != expected) begin
          fail($sformatf("ERROR 0x%08h after the memory test, expected 0x%08h", error_bits, expected));
        end

        // the model follows the design from here
        model.result = '0;
        model.error = expected;
        begin
          string problem;
          problem = model.mbist_reinit();
          if (problem != "") begin
            fail(problem);
          end
        end
        wait_status(ST_INIT_DONE, 1'b1, 2000, "INIT_DONE after the memory test");
        set_fetch_mode(OPEN, 16);
        set_resolve_mode(CLOSED, 0);
        wait_cycles(24);
      end
      clear_error();
      expect_idle_status();
    endtask

    // allocation: errors, first fit, a full table and RELEASE
    task test_alloc_full();
      int base;
      bit [31:0] result;
      bit [31:0] data;
      power_on();
      set_ctrl(32'h3);

      // length errors
      note("length errors");
      load_template(MAX_LENGTH);
      for (int index = 0; index < 3; index++) begin
        int lengths [3];
        lengths = '{0, 129, 255};
        write_args(lengths[index], 1'b0, 0, 0);
        run_command(CMD_COMMIT, result);
        clear_error();
      end
      write_args(16, 1'b0, 0, 5);
      run_command(CMD_RELEASE, result);
      clear_error();

      // requests while busy
      note("requests during a command");
      write_args(MAX_LENGTH, 1'b0, 0, 0);
      checkpoint_ready();
      void'(model.begin_command(cycle, CMD_COMMIT, 1'b0));
      write_reg(REG_COMMAND, CMD_COMMIT);
      write_reg(REG_COMMAND, CMD_BIND);
      void'(model.begin_command(cycle, CMD_BIND, 1'b1));
      write_reg(REG_STAGING, 32'hDEAD_BEEF);
      model.error[ERR_REFUSED] = 1'b1;
      expect_reg(REG_STAGING + 16'd4, 32'hFFFF_FFFF, 32'h0, "staging read during a command");
      expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS.BUSY during a commit");
      wait_status(ST_BUSY, 1'b0, 200_000, "the commit to finish");
      wait_cycles(8);
      read_reg(REG_RESULT, result);
      begin
        string problem;
        problem = model.end_command(result);
        if (problem != "") begin
          fail(problem);
        end
      end
      expect_error();
      clear_error();
      expect_reg(REG_STAGING, 32'hFFFF_FFFF, model.staging[0], "staging word 0 after a refused write");
      expect_reg(REG_STAGING + 16'd4, 32'hFFFF_FFFF, model.staging[1], "staging word 1");
      bind_id(0, make_descriptor(MAX_LENGTH, 0));

      // fill the table, one template in 32 bound for fetching
      note("filling all 2048 slabs");
      write_args(MAX_LENGTH, 1'b0, 0, 0);
      for (int index = 1; index < 256; index++) begin
        data = $urandom();
        write_reg(REG_STAGING, data);
        model.write_staging(0, data);
        run_command(CMD_COMMIT, result);
        if (!result[31] || result[10:0] != 11'(8 * index)) begin
          fail($sformatf("commit %0d gave RESULT 0x%08h", index, result));
        end
        if (index % 32 == 0) begin
          bind_id(index / 32, make_descriptor(MAX_LENGTH, 8 * index));
        end
      end

      // no space, then RELEASE makes room
      note("full table");
      write_args(16, 1'b0, 0, 0);
      run_command(CMD_COMMIT, result);
      if (result[31]) begin
        fail($sformatf("a commit into a full table gave RESULT 0x%08h", result));
      end
      clear_error();
      release_run(MAX_LENGTH, 800);
      wait_cycles(300);
      expect_idle_status();
      write_args(MAX_LENGTH, 1'b0, 0, 0);
      run_command(CMD_COMMIT, result);
      if (result != {1'b1, 20'd0, 11'd800}) begin
        fail($sformatf("commit after RELEASE gave RESULT 0x%08h", result));
      end

      // first fit inside the freed run at 0
      note("first fit");
      release_run(MAX_LENGTH, 0);
      wait_cycles(300);
      for (int index = 0; index < 4; index++) begin
        int lengths [4];
        int bases [4];
        lengths = '{16, 48, 80, 64};
        bases = '{0, 1, -1, 4};
        write_args(lengths[index], 1'b0, 0, 0);
        run_command(CMD_COMMIT, result);
        if ((result[31] ? int'(result[10:0]) : -1) != bases[index]) begin
          fail($sformatf("commit of %0d bytes gave RESULT 0x%08h", lengths[index], result));
        end
        clear_error();
      end

      // first fit at an odd start in an otherwise full table
      release_run(MAX_LENGTH, 16);
      wait_cycles(300);
      for (int index = 0; index < 2; index++) begin
        int lengths [2];
        int bases [2];
        lengths = '{80, 48};
        bases = '{16, 21};
        write_args(lengths[index], 1'b0, 0, 0);
        run_command(CMD_COMMIT, result);
        if ((result[31] ? int'(result[10:0]) : -1) != bases[index]) begin
          fail($sformatf("commit of %0d bytes into the run at 16 gave RESULT 0x%08h", lengths[index], result));
        end
      end

      // bound templates still fetch correctly
      id_span = 8;
      any_id_percent = 0;
      delay_max = 20;
      drop_percent = 10;
      traffic(1'b1);
      wait_cycles(400);
      traffic(1'b0);
      drain(2000);
      wait_cycles(64);
      expect_counts();
      checkpoint_ready();
    endtask

    // ------------------------------------------------------------------
    // run selection

    task main();
      errors = 0;
      cycle = 0;
      pins.rst_n = 1'b0;
      pins.rst_reg_n = 1'b0;
      pins.reg_req = 1'b0;
      pins.reg_write = 1'b0;
      pins.reg_addr = '0;
      pins.reg_wdata = '0;
      pins.ack_rises = 0;
      pins.stray_acks = 0;
      pins.ack_watch = 1'b0;
      pins.reg_edges = 0;
      pins.ack_rise_edge = 0;
      pins.ack_changes = 0;
      pins.ack_changes_off_edge = 0;
      pins.reg_resets = 0;
      pins.reg_reset_edges = 0;
      pins.reset_ack_edges_allowed = REG_RESET_ACK_EDGES;
      pins.acks_late_in_reset = 0;
      pins.ack_reset_edges_max = 0;
      id_span = 32;
      choice_percent = 0;
      any_id_percent = 5;
      fixed_target = -1;
      delay_max = 20;
      park_percent = 0;
      park_min = 0;
      park_max = 0;
      drop_percent = 20;
      hold_hits = 0;
      hold_misses = 0;
      parked_total = 0;
      access_done = 1'b0;
      resolve_mode = SETTLING;
      resolve_next_mode = SETTLING;
      resolve_switch = 1_000_000;
      fetch_mode = SETTLING;
      fetch_next_mode = SETTLING;
      fetch_switch = 1_000_000;
      in_reset = 1'b0;
      reset_closed = 1'b0;
      reset_count = 0;
      reset_open_edges = 0;
      enable_watch = 1'b0;
      enable_edge = -1;
      for (int bin = 0; bin < 8; bin++) begin
        reset_phase_bins[bin] = 0;
      end
      reset_release_cycle = 0;
      resolve_unbroken = 1'b0;
      fetch_unbroken = 1'b0;
      checked_slab_writes = 0;
      checked_descriptor_writes = 0;
      resolve_latency_max = 0;
      fetch_latency_max = 0;
      window_open = 1'b0;
      measuring = 1'b0;
      window_cycles = 0;
      total_resolves = 0;
      total_fetches = 0;
      total_drops = 0;
      total_misses = 0;
      mbist_cycles = 0;
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        resolve_on[pipe] = 1'b0;
        fetch_on[pipe] = 1'b0;
        pins.resolve_req_valid[pipe] = 1'b0;
        pins.resolve_req_id[pipe] = '0;
        pins.fetch_req_valid[pipe] = 1'b0;
        pins.fetch_req_drop[pipe] = 1'b0;
        pins.fetch_req_handle[pipe] = '0;
        fetch_current_hit[pipe] = 1'b0;
        resolve_taken[pipe] = 1'b0;
        fetch_taken[pipe] = 1'b0;
        first_fetch_after_reset[pipe] = -1;
        resolve_low_run[pipe] = 0;
        fetch_low_run[pipe] = 0;
        resolve_lows[pipe] = 0;
        fetch_lows[pipe] = 0;
        resolve_last_low[pipe] = -1;
        fetch_last_low[pipe] = -1;
        window_resolves[pipe] = 0;
        window_fetches[pipe] = 0;
        window_starved[pipe] = 0;
      end
      model = new();
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));

      case (test_name)
        "workload": test_workload();
        "mbist": test_mbist(1'b0);
        "mbist_fault": test_mbist_fault();
        "r1_epochs": test_r1_epochs();
        "r2_r3": test_r2_r3();
        "r5_reset": test_r5_reset();
        "drop_enable": test_drop_enable();
        "r7_mbist": begin
          test_mbist(1'b1);
          test_mbist_clear();
        end
        "r11_offsets": test_r11_offsets();
        "reg_reset": begin
          test_reg_reset();
          test_reg_repeat();
        end
        "alloc_full": test_alloc_full();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      finish_run();
    endtask

    task watchdog();
      longint limit;
      wait_cycles(10);
      limit = test_name == "alloc_full" ? 1_200_000 : test_name == "r11_offsets" ? 400_000 : 200_000;
      while (cycle < limit) begin
        wait_cycles(1000);
      end
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, limit));
      finish_run();
    endtask

    task finish_run();
      // leftovers
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        if (resolve_pending[pipe].size() != 0 || fetch_pending[pipe].size() != 0) begin
          fail($sformatf("pipe %0d ended with responses outstanding", pipe));
        end
      end
      if (pins.stray_acks != 0) begin
        fail($sformatf("reg_ack rose %0d times with no request", pins.stray_acks));
      end
      if (pins.ack_changes_off_edge != 0) begin
        fail($sformatf("reg_ack changed %0d times away from a clk_reg rising edge, first at %0.3f ns",
                       pins.ack_changes_off_edge, pins.ack_first_off_edge_ns));
      end
      if (pins.acks_late_in_reset != 0) begin
        fail($sformatf("reg_ack high at %0d clk_reg rising edges more than %0d edges into a register port reset, first at %0.3f ns",
                       pins.acks_late_in_reset, REG_RESET_ACK_EDGES, pins.ack_first_late_ns));
      end
      note($sformatf("%0d resolves (%0d misses), %0d fetches, %0d drops", total_resolves, total_misses, total_fetches, total_drops));
      if (reset_count > 0) begin
        note($sformatf("%0d core resets held past the grace, by eighth of the clk period after a rising edge: %0d %0d %0d %0d %0d %0d %0d %0d", reset_count,
                       reset_phase_bins[0], reset_phase_bins[1], reset_phase_bins[2], reset_phase_bins[3],
                       reset_phase_bins[4], reset_phase_bins[5], reset_phase_bins[6], reset_phase_bins[7]));
        note($sformatf("a port was ready at most %0d rising edges into a core reset, %0d allowed", reset_open_edges, RESET_GRACE));
      end
      note($sformatf("%0d register port resets, reg_ack seen high at most %0d rising edges into one, %0d allowed", pins.reg_resets,
                     pins.ack_reset_edges_max, REG_RESET_ACK_EDGES));
      note($sformatf("reg_ack changed %0d times, %0d of them away from clk_reg rising edges", pins.ack_changes, pins.ack_changes_off_edge));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      end
      $finish;
    endtask

  endclass

endpackage
