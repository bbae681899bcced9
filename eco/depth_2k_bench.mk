# derivative cqm_2k: bench targets
