import os

# the model's matrices are small; pinned BLAS threads keep runs repeatable and light
for _name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")
