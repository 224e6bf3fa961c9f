s/^create_clock -name CORE_CLK -period [0-9.]*/create_clock -name CORE_CLK -period 700/
