// Top netlist without instances

module ecrins_spl;
endmodule
