+latency_bound=4
