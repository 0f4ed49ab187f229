s/\.rclk(clk)/.rclk(!clk)/
