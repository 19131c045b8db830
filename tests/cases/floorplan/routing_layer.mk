# Layout settings with signal routing up to TopMetal1

export MAX_ROUTING_LAYER = TopMetal1
