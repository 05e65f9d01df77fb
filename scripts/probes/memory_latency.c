/* Probe of memory latency (run pr38 in runs/signoff_runs.rst, so-mem38); outside the build and CI.
   Build: gcc -O2 -o chase memory_latency.c   Run: ./chase MIB, or HUGE=1 ./chase MIB for transparent huge pages asked by madvise. */
/* random pointer chase over N bytes: ns per dependent load */
#include <stdio.h>
#include <stdlib.h>
#include <time.h>
#include <sys/mman.h>
int main(int argc, char **argv) {
    size_t bytes = (size_t)atof(argv[1]) * 1024 * 1024;
    size_t n = bytes / sizeof(size_t);
    size_t *a = malloc(n * sizeof(size_t));
    for (size_t i = 0; i < n; i++) a[i] = i;
    srand(1);
    for (size_t i = n - 1; i > 0; i--) { size_t j = ((size_t)rand() << 16 ^ rand()) % i; size_t t = a[i]; a[i] = a[j]; a[j] = t; }
    /* make one cycle: follow permutation */
    size_t *b; posix_memalign((void**)&b, 2<<20, n*sizeof(size_t)); if (getenv("HUGE")) madvise(b, n*sizeof(size_t), MADV_HUGEPAGE);
    for (size_t i = 0; i < n; i++) b[a[i]] = a[(i + 1) % n];
    free(a);
    struct timespec t0, t1; size_t p = 0, steps = 20000000;
    clock_gettime(CLOCK_MONOTONIC, &t0);
    for (size_t s = 0; s < steps; s++) p = b[p];
    clock_gettime(CLOCK_MONOTONIC, &t1);
    double ns = (t1.tv_sec - t0.tv_sec) * 1e9 + (t1.tv_nsec - t0.tv_nsec);
    printf("%s MiB: %.1f ns per load (p=%zu)\n", argv[1], ns / steps, p);
    return 0;
}
