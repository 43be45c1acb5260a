// Reset synchronizer
module vse_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_sync,
    output wire rst
);

    reg stage1;
    reg stage2;

    // Assert asynchronously, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the reset comes straight from its port, so scan controls it
    assign rst_n_sync = test_mode ? rst_n : stage2;
    assign rst = ~rst_n_sync;

endmodule
