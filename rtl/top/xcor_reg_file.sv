// Register file with staged configuration

module xcor_reg_file #(
    parameter int LAGS = 8
) (
    input  logic         clk_root,
    input  logic         clk_smp,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         write_strobe,
    input  logic [7:0]   access_addr,
    input  logic [15:0]  access_data,
    input  logic         access_active,
    output logic [15:0]  read_data,
    input  logic         sample_edge,
    input  logic         integration_start,
    input  logic         aligned,
    input  logic         integrating,
    input  logic         readout_active,
    input  logic         window_active,
    input  logic [31:0]  bsn,
    input  logic [15:0]  mismatch_count,
    input  logic [15:0]  drop_count,
    input  logic [15:0]  overlap_count,
    output logic         commit_pending,
    output logic         restart_pending,
    output logic [15:0]  staged_gate_start,
    output logic [383:0] active_weights,
    output logic [95:0]  active_pairs,
    output logic [15:0]  active_int_length,
    output logic [15:0]  active_gate_start,
    output logic [3:0]   active_shift
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_INT_LENGTH = 8'h03;
    localparam logic [7:0] ADDR_GATE_START = 8'h04;
    localparam logic [7:0] ADDR_SHIFT = 8'h05;
    localparam logic [7:0] ADDR_BSN_LOW = 8'h06;
    localparam logic [7:0] ADDR_BSN_HIGH = 8'h07;
    localparam logic [7:0] ADDR_MISMATCH = 8'h08;
    localparam logic [7:0] ADDR_DROP = 8'h09;
    localparam logic [7:0] ADDR_OVERLAP = 8'h0a;
    localparam logic [7:0] ADDR_LAGS = 8'h0b;

    logic [11:0] staged_weight [32];
    logic [5:0]  staged_pair [16];
    logic [15:0] staged_int_length;
    logic [3:0]  staged_shift;
    logic        weight_write;
    logic        pair_write;
    logic        scalar_write;
    logic        control_write;
    logic        staging_write;
    logic [2:0]  weight_addr [4];
    logic [2:0]  pair_addr [2];
    logic [7:0]  scalar_addr;
    logic [1:0]  read_part;
    logic [1:0]  read_part_held;
    logic [11:0] weight_value [4];
    logic [5:0]  pair_value [2];
    logic [15:0] read_scalar;
    logic [15:0] scalar_data;

    typedef enum logic [1:0] {
        GROUP_NONE,
        GROUP_WEIGHT,
        GROUP_PAIR,
        GROUP_SCALAR
    } read_group_t;

    read_group_t read_group;
    read_group_t read_group_held;
    logic        active_load;
    logic        active_enable;
    logic        clk_active;
    logic        clk_pair;
    logic        clk_lookup;
    logic        clk_scalar;

    // Decode writes
    assign weight_write = write_strobe & (access_addr[7:5] == 3'b010);
    assign pair_write = write_strobe & (access_addr[7:4] == 4'h8);
    assign scalar_write = write_strobe & ((access_addr == ADDR_INT_LENGTH) | (access_addr == ADDR_GATE_START) | (access_addr == ADDR_SHIFT));
    assign control_write = write_strobe & (access_addr == ADDR_CONTROL);
    assign staging_write = weight_write | pair_write | scalar_write;

    // Write the staged weights
    // Each group of eight words has its own gate beside it, opened by a write to the group, and the word
    // within the group is still chosen by its address. Like the active set's, every staging gate also
    // opens while reset holds, so its flops are cleared by clock edges as well as by the reset level.
    for (genvar group = 0; group < 4; group++) begin : gen_weight_group
        logic        weight_group_enable;
        logic        clk_weight;
        logic [11:0] weight [8];

        assign weight_group_enable = (weight_write & (access_addr[4:3] == 2'(group))) | ~rst_n;

        // Weight group gate
        xcor_clock_gate u_weight_gate (
            .clk         (clk_root),
            .enable      (weight_group_enable),
            .test_enable (test_mode),
            .clk_gated   (clk_weight)
        );

        always_ff @(posedge clk_weight or negedge rst_n) begin
            if (!rst_n) begin
                for (int index = 0; index < 8; index++) begin
                    weight[index] <= 12'd0;
                end
            end else begin
                weight[access_addr[2:0]] <= access_data[11:0];
            end
        end

        for (genvar index = 0; index < 8; index++) begin : gen_word
            assign staged_weight[8*group + index] = weight[index];
        end
    end

    // Write the staged pair map
    xcor_clock_gate u_pair_gate (
        .clk         (clk_root),
        .enable      (pair_write | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_pair)
    );

    always_ff @(posedge clk_pair or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 16; index++) begin
                staged_pair[index] <= {3'(index % 8), 3'(index % 8)};
            end
        end else begin
            staged_pair[access_addr[3:0]] <= {access_data[6:4], access_data[2:0]};
        end
    end

    // Write the staged scalars
    xcor_clock_gate u_scalar_gate (
        .clk         (clk_root),
        .enable      (scalar_write | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_scalar)
    );

    always_ff @(posedge clk_scalar or negedge rst_n) begin
        if (!rst_n) begin
            staged_int_length <= 16'd1;
            staged_gate_start <= 16'(LAGS);
            staged_shift <= 4'd0;
        end else begin
            if (access_addr == ADDR_INT_LENGTH) begin
                staged_int_length <= access_data;
            end
            if (access_addr == ADDR_GATE_START) begin
                staged_gate_start <= access_data;
            end
            if (access_addr == ADDR_SHIFT) begin
                staged_shift <= access_data[3:0];
            end
        end
    end

    // Track commit and restart
    // A staging write cancels a pending commit. The integration start is decided in the cycle before a sample edge,
    // so the commit clears on that edge together with the copy into the active set.
    always_ff @(posedge clk_root or negedge rst_n) begin
        if (!rst_n) begin
            commit_pending <= 1'b0;
            restart_pending <= 1'b0;
        end else begin
            if (control_write && access_data[0]) begin
                commit_pending <= 1'b1;
            end else if (staging_write) begin
                commit_pending <= 1'b0;
            end else if (sample_edge && integration_start) begin
                commit_pending <= 1'b0;
            end
            restart_pending <= (control_write & access_data[1]) | (restart_pending & ~sample_edge);
        end
    end

    // Gate the active set's clock
    // The copy enable is decided in the last core cycle before the sample edge, and as a mux enable on
    // some 600 flops it missed clk_smp by 0.3 ns through its fan-out tree. A clock gate takes the enable at
    // one pin instead. Test mode keeps the gate open, so the flops shift with the rest.
    // The gate also stays open in reset, so the active set is cleared by the clk_smp edges that run while
    // the first reset stage holds as well as by its reset level.
    assign active_load = integration_start & commit_pending;
    assign active_enable = active_load | ~rst_n;

    xcor_clock_gate u_active_gate (
        .clk         (clk_smp),
        .enable      (active_enable),
        .test_enable (test_mode),
        .clk_gated   (clk_active)
    );

    // Copy staging into the active set
    always_ff @(posedge clk_active or negedge rst_n) begin
        if (!rst_n) begin
            active_weights <= 384'd0;
            for (int index = 0; index < 16; index++) begin
                active_pairs[6*index +: 6] <= {3'(index % 8), 3'(index % 8)};
            end
            active_int_length <= 16'd1;
            active_gate_start <= 16'(LAGS);
            active_shift <= 4'd0;
        end else begin
            for (int index = 0; index < 32; index++) begin
                active_weights[12*index +: 12] <= staged_weight[index];
            end
            for (int index = 0; index < 16; index++) begin
                active_pairs[6*index +: 6] <= staged_pair[index];
            end
            active_int_length <= staged_int_length;
            active_gate_start <= staged_gate_start;
            active_shift <= staged_shift;
        end
    end

    // Gate the read path
    // The register port samples read_data only while an access is in progress, so the read path is
    // clocked from the synchronized request on. Like the staging gates, it also opens while reset holds.
    xcor_clock_gate u_lookup_gate (
        .clk         (clk_root),
        .enable      (access_active | ~rst_n),
        .test_enable (test_mode),
        .clk_gated   (clk_lookup)
    );

    // Copy the read address beside each group
    // The staged registers spread over the whole west region, and one cycle from the sampled address
    // through a 32-way mux missed clk_core by over a nanosecond. The address is copied once for each
    // group of eight words, the group's word is registered, and only then is the group chosen, so the
    // register port samples read_data three cycles after the address settles.
    always_ff @(posedge clk_lookup or negedge rst_n) begin
        if (!rst_n) begin
            for (int group = 0; group < 4; group++) begin
                weight_addr[group] <= 3'd0;
            end
            for (int group = 0; group < 2; group++) begin
                pair_addr[group] <= 3'd0;
            end
            scalar_addr <= 8'd0;
            read_part <= 2'd0;
            read_group <= GROUP_NONE;
        end else begin
            for (int group = 0; group < 4; group++) begin
                weight_addr[group] <= access_addr[2:0];
            end
            for (int group = 0; group < 2; group++) begin
                pair_addr[group] <= access_addr[2:0];
            end
            scalar_addr <= access_addr;
            read_part <= access_addr[4:3];
            if (access_addr[7:5] == 3'b010) begin
                read_group <= GROUP_WEIGHT;
            end else if (access_addr[7:4] == 4'h8) begin
                read_group <= GROUP_PAIR;
            end else begin
                read_group <= GROUP_SCALAR;
            end
        end
    end

    // Register each group's word
    always_ff @(posedge clk_lookup or negedge rst_n) begin
        if (!rst_n) begin
            for (int group = 0; group < 4; group++) begin
                weight_value[group] <= 12'd0;
            end
            for (int group = 0; group < 2; group++) begin
                pair_value[group] <= 6'd0;
            end
            read_scalar <= 16'd0;
            read_part_held <= 2'd0;
            read_group_held <= GROUP_NONE;
        end else begin
            for (int group = 0; group < 4; group++) begin
                weight_value[group] <= staged_weight[8 * group + int'(weight_addr[group])];
            end
            for (int group = 0; group < 2; group++) begin
                pair_value[group] <= staged_pair[8 * group + int'(pair_addr[group])];
            end
            read_scalar <= scalar_data;
            read_part_held <= read_part;
            read_group_held <= read_group;
        end
    end

    // Select scalar registers
    always_comb begin
        scalar_data = 16'd0;
        case (scalar_addr)
            ADDR_ID: scalar_data = 16'h5843;
            ADDR_STATUS: scalar_data = {11'd0, window_active, readout_active, integrating, aligned, commit_pending};
            ADDR_INT_LENGTH: scalar_data = staged_int_length;
            ADDR_GATE_START: scalar_data = staged_gate_start;
            ADDR_SHIFT: scalar_data = {12'd0, staged_shift};
            ADDR_BSN_LOW: scalar_data = bsn[15:0];
            ADDR_BSN_HIGH: scalar_data = bsn[31:16];
            ADDR_MISMATCH: scalar_data = mismatch_count;
            ADDR_DROP: scalar_data = drop_count;
            ADDR_OVERLAP: scalar_data = overlap_count;
            ADDR_LAGS: scalar_data = 16'(LAGS);
            default: scalar_data = 16'd0;
        endcase
    end

    // Select the group
    always_comb begin
        case (read_group_held)
            GROUP_WEIGHT: read_data = {4'd0, weight_value[read_part_held]};
            GROUP_PAIR: read_data = {9'd0, pair_value[read_part_held[0]][5:3], 1'b0, pair_value[read_part_held[0]][2:0]};
            GROUP_SCALAR: read_data = read_scalar;
            default: read_data = 16'd0;
        endcase
    end

endmodule
