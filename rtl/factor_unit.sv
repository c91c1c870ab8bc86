// Cholesky factor and forward and back substitution of the four bins in binary16.
module factor_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start_factor,
  input  logic        start_solve,
  input  logic [3:0]  users,
  output logic        done,
  output logic [7:0]  rank_failed,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data
);

  localparam logic [3:0] LAST_SLICE = 4'd10;
  localparam logic [2:0] ROOT_DELAY = 3'd4;  // diagonal read to root in use, less one

  // One read and what the pipeline does with its data.
  typedef struct packed {
    logic       init;         // load the accumulator
    logic       product;      // subtract a product from the accumulator
    logic       load_factor;  // hold the word as the next products' second operand
    logic       load_root;    // hold the low half as a reciprocal root
    logic       diagonal;     // Cholesky diagonal, the word is both operands
    logic       conjugate;
    logic       last;         // the entry is complete after this read
    logic [3:0] slot;         // accumulator
    logic [1:0] root_select;
    logic [1:0] bin;
    logic [8:0] address;      // where the finished entry is written
  } request_t;

  // Work beyond the operand stage.
  typedef struct packed {
    logic       init;
    logic       diagonal;
    logic       last;
    logic [3:0] slot;
    logic [1:0] root_select;
    logic [1:0] bin;
    logic [8:0] address;
  } operation_t;

  typedef enum logic [3:0] {
    IDLE,
    FACTOR_DIAGONAL,
    FACTOR_GAP,
    FACTOR_ROW,
    SOLVE_ROOT,
    SOLVE_INIT,
    SOLVE_FACTOR,
    SOLVE_SLICE,
    DRAIN
  } state_t;

  // ADDRESSES
  function automatic logic [8:0] entry_address(input logic [1:0] bin, input logic [2:0] row, input logic [2:0] column);
    logic [5:0] triangle;
    triangle = 6'(({3'd0, row} * ({3'd0, row} + 6'd1)) >> 1);
    return {2'b00, bin, 5'd0} + {5'd0, bin, 2'd0} + {3'd0, triangle} + {6'd0, column};
  endfunction

  function automatic logic [8:0] slice_address(input logic [1:0] bin, input logic [2:0] rank, input logic [3:0] slice);
    return 9'd144 + {1'b0, rank, 5'd0} + {3'd0, rank, 3'd0} + {4'd0, rank, 2'd0} + {3'd0, slice, 2'd0} + {7'd0, bin};
  endfunction

  // SEQUENCER STATE
  state_t     state;
  logic [3:0] user_count;
  logic [1:0] bin;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] step;
  logic [2:0] block;
  logic [3:0] slice;
  logic [2:0] gap;
  logic       fetch;     // factor read ahead of each product of an off-diagonal entry
  logic       backward;
  logic [3:0] pending [4];  // finished entries not yet written, per bin

  // WRITE SOURCES
  logic        result_valid;
  logic [31:0] result_data;
  logic [8:0]  result_address;
  logic [1:0]  result_bin;
  logic        root_write_valid;
  logic [15:0] root_write_data;
  logic [8:0]  root_write_address;
  logic [1:0]  root_write_bin;

  // REQUEST
  logic [2:0] last_user;
  logic       task_ready;
  logic       init_last;
  logic       block_last;
  logic       request_valid;
  request_t   request;
  logic [8:0] request_address;

  // A Cholesky task and the last block of a substitution row read entries
  // that the bin's previous task or row wrote, so they wait for those writes.
  assign last_user = 3'(user_count - 4'd1);
  assign task_ready = (pending[bin] == 4'd0);
  assign init_last = backward ? (row == last_user) : (row == 3'd0);
  assign block_last = backward ? ({1'b0, block} == {1'b0, row} + 4'd1) : ({1'b0, block} + 4'd1 == {1'b0, row});

  always_comb begin
    request = '0;
    request.bin = bin;
    request_valid = 1'b0;
    request_address = 9'd0;
    case (state)
      FACTOR_DIAGONAL: begin
        request_valid = (step != 3'd0) || task_ready;
        request_address = entry_address(bin, column, (step == 3'd0) ? column : 3'(step - 3'd1));
        request.init = (step == 3'd0);
        request.product = (step != 3'd0);
        request.diagonal = 1'b1;
        request.conjugate = 1'b1;
        request.last = (step == column);
        request.root_select = bin;
        request.address = entry_address(bin, column, column);
      end
      FACTOR_ROW: begin
        request_valid = 1'b1;
        request_address = entry_address(bin, fetch ? column : row, (step == 3'd0) ? column : 3'(step - 3'd1));
        request.init = (step == 3'd0);
        request.product = (step != 3'd0) && !fetch;
        request.load_factor = fetch;
        request.conjugate = 1'b1;
        request.last = (step == column) && !fetch;
        request.root_select = bin;
        request.address = entry_address(bin, row, column);
      end
      // The next row or bin loads its root while the last scales of this
      // one are still in flight, so the register is picked by both parities.
      SOLVE_ROOT: begin
        request_valid = 1'b1;
        request_address = entry_address(bin, row, row);
        request.load_root = 1'b1;
        request.root_select = {bin[0], row[0]};
      end
      SOLVE_INIT: begin
        request_valid = !(init_last && (slice == 4'd0)) || task_ready;
        request_address = slice_address(bin, row, slice);
        request.init = 1'b1;
        request.last = init_last;
        request.slot = slice;
        request.root_select = {bin[0], row[0]};
        request.address = slice_address(bin, row, slice);
      end
      SOLVE_FACTOR: begin
        request_valid = !block_last || task_ready;
        request_address = backward ? entry_address(bin, block, row) : entry_address(bin, row, block);
        request.load_factor = 1'b1;
      end
      SOLVE_SLICE: begin
        request_valid = 1'b1;
        request_address = slice_address(bin, block, slice);
        request.product = 1'b1;
        request.conjugate = backward;
        request.last = block_last;
        request.slot = slice;
        request.root_select = {bin[0], row[0]};
        request.address = slice_address(bin, row, slice);
      end
      default: begin
        request_valid = 1'b0;
      end
    endcase
  end

  // PORT ARBITRATION
  // Finished entries take the port ahead of reads, because the scale stage
  // can't hold a result. A root waits in its own register.
  logic write_result;
  logic write_root;
  logic issue;

  assign write_result = result_valid;
  assign write_root = root_write_valid && !result_valid;
  assign issue = request_valid && !result_valid && !root_write_valid;

  // SEQUENCER
  logic control_clk;
  logic control_active;
  logic idle_pipeline;
  logic row_finished;

  assign row_finished = issue && (slice == LAST_SLICE) && (((state == SOLVE_INIT) && init_last) || ((state == SOLVE_SLICE) && block_last));

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      user_count <= 4'd0;
      bin <= 2'd0;
      column <= 3'd0;
      row <= 3'd0;
      step <= 3'd0;
      block <= 3'd0;
      slice <= 4'd0;
      gap <= 3'd0;
      fetch <= 1'b0;
      backward <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          bin <= 2'd0;
          column <= 3'd0;
          row <= 3'd0;
          step <= 3'd0;
          slice <= 4'd0;
          backward <= 1'b0;
          user_count <= users;
          if (start_factor) begin
            state <= (users == 4'd0) ? DRAIN : FACTOR_DIAGONAL;
          end else if (start_solve) begin
            state <= (users == 4'd0) ? DRAIN : SOLVE_ROOT;
          end
        end

        FACTOR_DIAGONAL: begin
          if (issue) begin
            step <= 3'(step + 3'd1);
            if (step == column) begin
              step <= 3'd0;
              row <= 3'(column + 3'd1);
              fetch <= 1'b0;
              if (column != last_user && column < 3'd2) begin
                gap <= 3'(ROOT_DELAY - {column[1:0], 1'b0});
                state <= FACTOR_GAP;
              end else if (column != last_user) begin
                state <= FACTOR_ROW;
              end else if (bin != 2'd3) begin
                bin <= 2'(bin + 2'd1);
              end else begin
                state <= DRAIN;
              end
            end
          end
        end

        // The first off-diagonal entry must not finish before its root.
        FACTOR_GAP: begin
          gap <= 3'(gap - 3'd1);
          if (gap == 3'd1) begin
            state <= FACTOR_ROW;
          end
        end

        FACTOR_ROW: begin
          if (issue) begin
            fetch <= !fetch && (step != column);
            if (!fetch) begin
              step <= 3'(step + 3'd1);
            end
            if ((step == column) && !fetch) begin
              step <= 3'd0;
              row <= 3'(row + 3'd1);
              if (row == last_user) begin
                state <= FACTOR_DIAGONAL;
                bin <= 2'(bin + 2'd1);
                if (bin == 2'd3) begin
                  column <= 3'(column + 3'd1);
                end
              end
            end
          end
        end

        SOLVE_ROOT: begin
          if (issue) begin
            slice <= 4'd0;
            state <= SOLVE_INIT;
          end
        end

        SOLVE_INIT: begin
          if (issue) begin
            slice <= 4'(slice + 4'd1);
            if (slice == LAST_SLICE) begin
              slice <= 4'd0;
              block <= backward ? last_user : 3'd0;
              state <= init_last ? SOLVE_ROOT : SOLVE_FACTOR;
            end
          end
        end

        SOLVE_FACTOR: begin
          if (issue) begin
            slice <= 4'd0;
            state <= SOLVE_SLICE;
          end
        end

        SOLVE_SLICE: begin
          if (issue) begin
            slice <= 4'(slice + 4'd1);
            if (slice == LAST_SLICE) begin
              slice <= 4'd0;
              block <= backward ? 3'(block - 3'd1) : 3'(block + 3'd1);
              state <= block_last ? SOLVE_ROOT : SOLVE_FACTOR;
            end
          end
        end

        DRAIN: begin
          if (idle_pipeline) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // next row of the substitution
      if (row_finished) begin
        if (!backward && (row == last_user)) begin
          backward <= 1'b1;
        end else if (!backward) begin
          row <= 3'(row + 3'd1);
        end else if (row != 3'd0) begin
          row <= 3'(row - 3'd1);
        end else begin
          backward <= 1'b0;
          bin <= 2'(bin + 2'd1);
          if (bin == 2'd3) begin
            state <= DRAIN;
          end
        end
      end
    end
  end

  // PENDING WRITES
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        pending[index] <= 4'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        pending[index] <= pending[index] + 4'((issue && request.last && (bin == 2'(index))) ? 1 : 0) - 4'((write_result && (result_bin == 2'(index))) || (write_root && (root_write_bin == 2'(index))) ? 1 : 0);
      end
    end
  end

  assign idle_pipeline = (pending[0] == 4'd0) && (pending[1] == 4'd0) && (pending[2] == 4'd0) && (pending[3] == 4'd0);

  // MEMORY PORT
  logic port_clk;
  logic write_data_clk;

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (write_result || write_root || issue),
    .test_enable(test_enable),
    .gated_clk  (port_clk)
  );

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (write_result || write_root),
    .test_enable(test_enable),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= write_result || write_root || issue;
      memory_write <= write_result || write_root;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_address <= 9'd0;
    end else if (write_result) begin
      memory_address <= result_address;
    end else if (write_root) begin
      memory_address <= root_write_address;
    end else begin
      memory_address <= request_address;
    end
  end

  // A root is written as a real word, so its imaginary half is +0.
  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= 32'd0;
    end else if (write_result) begin
      memory_write_data <= result_data;
    end else begin
      memory_write_data <= {16'd0, root_write_data};
    end
  end

  // READ PIPELINE
  // The request travels with its read and meets the data two cycles later.
  logic     issued_valid;
  logic     flight_valid;
  logic     arrival_valid;
  request_t issued;
  request_t flight;
  request_t arrival;
  logic     issued_clk;
  logic     flight_clk;
  logic     arrival_clk;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      flight_valid <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      issued_valid <= issue;
      flight_valid <= issued_valid;
      arrival_valid <= flight_valid;
    end
  end

  clock_gate u_issued_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_enable),
    .gated_clk  (issued_clk)
  );

  always_ff @(posedge issued_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= request;
    end
  end

  clock_gate u_flight_gate (
    .clk        (clk),
    .enable     (issued_valid),
    .test_enable(test_enable),
    .gated_clk  (flight_clk)
  );

  always_ff @(posedge flight_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= issued;
    end
  end

  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (flight_valid),
    .test_enable(test_enable),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= '0;
    end else begin
      arrival <= flight;
    end
  end

  // HELD OPERANDS
  logic [31:0] factor_register;
  logic [15:0] root_register [4];  // by bin in the factor, by bin and row parity in the substitution
  logic        factor_clk;
  logic        root_clk;
  logic        root_valid;
  logic [15:0] root;
  logic        root_failed;
  logic [10:0] root_tag;

  clock_gate u_factor_gate (
    .clk        (clk),
    .enable     (arrival_valid && arrival.load_factor),
    .test_enable(test_enable),
    .gated_clk  (factor_clk)
  );

  always_ff @(posedge factor_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_register <= 32'd0;
    end else begin
      factor_register <= memory_read_data;
    end
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     ((arrival_valid && arrival.load_root) || root_valid),
    .test_enable(test_enable),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        root_register[entry] <= 16'd0;
      end
    end else if (root_valid) begin
      root_register[root_tag[10:9]] <= root;
    end else begin
      root_register[arrival.root_select] <= memory_read_data[15:0];
    end
  end

  // OPERAND STAGE
  logic        operand_valid;
  operation_t  operand_operation;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] second;
  logic        operand_clk;
  logic        operand_enable;

  assign operand_enable = arrival_valid && (arrival.init || arrival.product);

  always_comb begin
    if (arrival.diagonal) begin
      second = memory_read_data;
    end else begin
      second = factor_register;
    end
  end

  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(test_enable),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_x <= 32'd0;
      operand_y <= 32'd0;
      operand_operation <= '0;
    end else begin
      operand_x <= memory_read_data;
      operand_y <= {second[31] ^ arrival.conjugate, second[30:0]};
      operand_operation.init <= arrival.init;
      operand_operation.diagonal <= arrival.diagonal;
      operand_operation.last <= arrival.last;
      operand_operation.slot <= arrival.slot;
      operand_operation.root_select <= arrival.root_select;
      operand_operation.bin <= arrival.bin;
      operand_operation.address <= arrival.address;
    end
  end

  // MULTIPLY STAGE
  logic        multiply_valid;
  operation_t  multiply_operation;
  logic [15:0] real_real;
  logic [15:0] imaginary_imaginary;
  logic [15:0] real_imaginary;
  logic [15:0] imaginary_real;
  logic [15:0] multiply_real_real;
  logic [15:0] multiply_imaginary_imaginary;
  logic [15:0] multiply_real_imaginary;
  logic [15:0] multiply_imaginary_real;
  logic [31:0] multiply_initial;
  logic        multiply_clk;

  fp16_multiply u_real_real (
    .a      (operand_x[15:0]),
    .b      (operand_y[15:0]),
    .product(real_real)
  );

  fp16_multiply u_imaginary_imaginary (
    .a      (operand_x[31:16]),
    .b      (operand_y[31:16]),
    .product(imaginary_imaginary)
  );

  fp16_multiply u_real_imaginary (
    .a      (operand_x[15:0]),
    .b      (operand_y[31:16]),
    .product(real_imaginary)
  );

  fp16_multiply u_imaginary_real (
    .a      (operand_x[31:16]),
    .b      (operand_y[15:0]),
    .product(imaginary_real)
  );

  clock_gate u_multiply_gate (
    .clk        (clk),
    .enable     (operand_valid),
    .test_enable(test_enable),
    .gated_clk  (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_real_real <= 16'd0;
      multiply_imaginary_imaginary <= 16'd0;
      multiply_real_imaginary <= 16'd0;
      multiply_imaginary_real <= 16'd0;
      multiply_initial <= 32'd0;
      multiply_operation <= '0;
    end else begin
      multiply_real_real <= real_real;
      multiply_imaginary_imaginary <= imaginary_imaginary;
      multiply_real_imaginary <= real_imaginary;
      multiply_imaginary_real <= imaginary_real;
      multiply_initial <= operand_x;
      multiply_operation <= operand_operation;
    end
  end

  // COMBINE STAGE
  logic        combine_valid;
  operation_t  combine_operation;
  logic [15:0] product_real;
  logic [15:0] product_imaginary;
  logic [31:0] combine_value;
  logic        combine_clk;

  fp16_add u_product_real (
    .a  (multiply_real_real),
    .b  ({~multiply_imaginary_imaginary[15], multiply_imaginary_imaginary[14:0]}),
    .sum(product_real)
  );

  fp16_add u_product_imaginary (
    .a  (multiply_real_imaginary),
    .b  (multiply_imaginary_real),
    .sum(product_imaginary)
  );

  clock_gate u_combine_gate (
    .clk        (clk),
    .enable     (multiply_valid),
    .test_enable(test_enable),
    .gated_clk  (combine_clk)
  );

  always_ff @(posedge combine_clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_value <= 32'd0;
      combine_operation <= '0;
    end else begin
      combine_value <= multiply_operation.init ? multiply_initial : {product_imaginary, product_real};
      combine_operation <= multiply_operation;
    end
  end

  // ACCUMULATE STAGE
  logic [31:0] accumulator [11];  // one per slice in the substitution
  logic [31:0] accumulator_value;
  logic [15:0] difference_real;
  logic [15:0] difference_imaginary;
  logic [31:0] accumulator_next;
  logic        accumulate_clk;

  always_comb begin
    accumulator_value = accumulator[0];
    for (int entry = 1; entry < 11; entry++) begin
      if (combine_operation.slot == 4'(entry)) begin
        accumulator_value = accumulator[entry];
      end
    end
  end

  fp16_add u_difference_real (
    .a  (accumulator_value[15:0]),
    .b  ({~combine_value[15], combine_value[14:0]}),
    .sum(difference_real)
  );

  fp16_add u_difference_imaginary (
    .a  (accumulator_value[31:16]),
    .b  ({~combine_value[31], combine_value[30:16]}),
    .sum(difference_imaginary)
  );

  assign accumulator_next = combine_operation.init ? combine_value : {difference_imaginary, difference_real};

  clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (combine_valid),
    .test_enable(test_enable),
    .gated_clk  (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 11; entry++) begin
        accumulator[entry] <= 32'd0;
      end
    end else begin
      accumulator[combine_operation.slot] <= accumulator_next;
    end
  end

  // COMPLETE ENTRY
  logic        total_valid;
  logic        total_diagonal;
  logic [31:0] total_value;
  logic [1:0]  total_root_select;
  logic [1:0]  total_bin;
  logic [8:0]  total_address;
  logic        total_clk;

  clock_gate u_total_gate (
    .clk        (clk),
    .enable     (combine_valid && combine_operation.last),
    .test_enable(test_enable),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_diagonal <= 1'b0;
      total_value <= 32'd0;
      total_root_select <= 2'd0;
      total_bin <= 2'd0;
      total_address <= 9'd0;
    end else begin
      total_diagonal <= combine_operation.diagonal;
      total_value <= accumulator_next;
      total_root_select <= combine_operation.root_select;
      total_bin <= combine_operation.bin;
      total_address <= combine_operation.address;
    end
  end

  // SCALE STAGE
  logic [15:0] scaled_real;
  logic [15:0] scaled_imaginary;
  logic        result_clk;

  fp16_multiply u_scale_real (
    .a      (total_value[15:0]),
    .b      (root_register[total_root_select]),
    .product(scaled_real)
  );

  fp16_multiply u_scale_imaginary (
    .a      (total_value[31:16]),
    .b      (root_register[total_root_select]),
    .product(scaled_imaginary)
  );

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (total_valid && !total_diagonal),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= 32'd0;
      result_address <= 9'd0;
      result_bin <= 2'd0;
    end else begin
      result_data <= {scaled_imaginary, scaled_real};
      result_address <= total_address;
      result_bin <= total_bin;
    end
  end

  // RECIPROCAL ROOT
  logic root_write_clk;

  rsqrt_unit #(
    .TAG_WIDTH(11)
  ) u_rsqrt (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .pivot_valid(total_valid && total_diagonal),
    .pivot      (total_value[15:0]),
    .pivot_tag  ({total_bin, total_address}),
    .root_valid (root_valid),
    .root       (root),
    .root_failed(root_failed),
    .root_tag   (root_tag)
  );

  clock_gate u_root_write_gate (
    .clk        (clk),
    .enable     (root_valid),
    .test_enable(test_enable),
    .gated_clk  (root_write_clk)
  );

  always_ff @(posedge root_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_write_data <= 16'd0;
      root_write_address <= 9'd0;
      root_write_bin <= 2'd0;
    end else begin
      root_write_data <= root;
      root_write_address <= root_tag[8:0];
      root_write_bin <= root_tag[10:9];
    end
  end

  // FAILED PIVOTS
  // A rank is marked for the whole slot when its pivot fails in any bin. The
  // root's tag holds the diagonal address, which gives the column.
  function automatic logic [2:0] diagonal_column(input logic [1:0] tag_bin, input logic [8:0] tag_address);
    logic [2:0] found;
    found = 3'd0;
    for (int c = 1; c < 8; c++) begin
      if (tag_address == entry_address(tag_bin, 3'(c), 3'(c))) begin
        found = 3'(c);
      end
    end
    return found;
  endfunction

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_failed <= 8'd0;
    end else if (start_factor) begin
      rank_failed <= 8'd0;
    end else if (root_valid && root_failed) begin
      rank_failed[diagonal_column(root_tag[10:9], root_tag[8:0])] <= 1'b1;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      multiply_valid <= 1'b0;
      combine_valid <= 1'b0;
      total_valid <= 1'b0;
      result_valid <= 1'b0;
      root_write_valid <= 1'b0;
    end else begin
      operand_valid <= operand_enable;
      multiply_valid <= operand_valid;
      combine_valid <= multiply_valid;
      total_valid <= combine_valid && combine_operation.last;
      result_valid <= total_valid && !total_diagonal;
      root_write_valid <= root_valid || (root_write_valid && !write_root);
    end
  end

  // DIAGONAL STEP CHECK
  // Counts the cycles from a complete diagonal in total_value to its root in
  // root_register. The counters feed only the assertions.
  logic       root_loaded;
  logic [1:0] root_loaded_bin;
  logic [4:0] diagonal_age [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_loaded <= 1'b0;
      root_loaded_bin <= 2'd0;
      for (int index = 0; index < 4; index++) begin
        diagonal_age[index] <= 5'd0;
      end
    end else begin
      root_loaded <= root_valid;
      root_loaded_bin <= root_tag[10:9];
      for (int index = 0; index < 4; index++) begin
        if (total_valid && total_diagonal && (total_bin == 2'(index))) begin
          diagonal_age[index] <= 5'd1;
        end else if (root_loaded && (root_loaded_bin == 2'(index))) begin
          diagonal_age[index] <= 5'd0;
        end else if ((diagonal_age[index] != 5'd0) && (diagonal_age[index] != 5'd31)) begin
          diagonal_age[index] <= diagonal_age[index] + 5'd1;
        end
      end
    end
  end

  // ASSERTIONS
  // Quiet until the internal reset has been low at an edge, because a random
  // power-up state can break them before the reset acts.
`ifndef SYNTHESIS
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_done <= 1'b1;
    if (reset_done && rst_n === 1'b1) begin
      for (int index = 0; index < 4; index++) begin
        if (root_loaded && (root_loaded_bin == 2'(index))) begin
          assert ((diagonal_age[index] != 5'd0) && (diagonal_age[index] <= 5'd10))
            else $error("diagonal step of bin %0d took %0d cycles", index, diagonal_age[index]);
        end
      end
      assert (!(root_valid && root_write_valid && !write_root))
        else $error("reciprocal root overwritten before its write");
    end
  end
`endif

  // CONTROL CLOCK GATE
  // The control registers are clocked from a start until the last valid has
  // left the pipeline and done has fallen again.
  assign control_active = start_factor
                        | start_solve
                        | (state != IDLE)
                        | done
                        | memory_enable
                        | issued_valid
                        | flight_valid
                        | arrival_valid
                        | operand_valid
                        | multiply_valid
                        | combine_valid
                        | total_valid
                        | result_valid
                        | root_valid
                        | root_write_valid;

  clock_gate u_control_gate (
    .clk        (clk),
    .enable     (control_active),
    .test_enable(test_enable),
    .gated_clk  (control_clk)
  );

endmodule
