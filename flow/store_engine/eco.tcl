# ECO stage on the final database: no change is pending
