// Event input skid buffer

module mtc_input_skid #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             transfer;
  logic             head_free;
  logic             spare_next;

  assign transfer = in_valid & in_ready;
  assign head_free = !head_valid | pop;
  assign spare_next = !head_free & (spare_valid | transfer);

  // Move words toward the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (!open) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid | transfer;
      end
      spare_valid <= spare_next;
      in_ready <= !spare_next;
    end
  end

  // Load the word registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      spare_data <= '0;
    end else begin
      if (head_free) begin
        head_data <= spare_valid ? spare_data : in_data;
      end
      if (!head_free && transfer) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
