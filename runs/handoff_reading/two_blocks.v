module two_blocks;

goldsinny_nnc west_block ();
goldsinny_nnc east_block ();

endmodule
